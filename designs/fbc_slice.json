{
  "top": "fbc_slice",
  "files": [
    "rtl/common/fbc_clock_gate.v",
    "rtl/common/fbc_sram_256x128.v",
    "rtl/common/fbc_sram_256x64.v",
    "rtl/slice/fbc_align.v",
    "rtl/slice/fbc_line_store.v",
    "rtl/slice/fbc_predict.v",
    "rtl/slice/fbc_rate.v",
    "rtl/slice/fbc_quant.v",
    "rtl/slice/fbc_pack.v",
    "rtl/slice/fbc_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mattagami_fbc_tb",
    "files": [
      "rtl/common/fbc_sync.v",
      "rtl/common/fbc_reset_sync.v",
      "rtl/common/fbc_sram_64x256.v",
      "rtl/spine/fbc_stream_slice.v",
      "rtl/spine/fbc_frame_ctrl.v",
      "rtl/spine/fbc_spine_port.v",
      "rtl/spine/fbc_burst_buffer.v",
      "rtl/spine/fbc_merge.v",
      "rtl/spine/fbc_axi_writer.v",
      "rtl/spine/fbc_event_gray.v",
      "rtl/spine/fbc_gray_watch.v",
      "rtl/spine/fbc_regs.v",
      "rtl/mattagami_fbc.v",
      "tb/mattagami_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=rate83 +seed=11",
      "+test=widths +seed=12",
      "+test=content +seed=13",
      "+test=stalls +seed=14",
      "+test=framing +seed=15",
      "+test=registers +seed=16",
      "+test=hreset +seed=17",
      "+test=core_reset +seed=18",
      "+test=resets +seed=19 +verilator+rand+reset+2",
      "+test=sweep +seed=20",
      "+test=frame_start +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fbc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
