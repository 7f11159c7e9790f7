{
  "top": "mattagami_fbc",
  "files": [
    "build/eco/src/rtl/common/fbc_sync.v",
    "build/eco/src/rtl/common/fbc_reset_sync.v",
    "build/eco/src/rtl/common/fbc_clock_gate.v",
    "build/eco/src/rtl/common/fbc_sram_256x128.v",
    "build/eco/src/rtl/common/fbc_sram_256x64.v",
    "build/eco/src/rtl/common/fbc_sram_64x256.v",
    "build/eco/src/rtl/slice/fbc_align.v",
    "build/eco/src/rtl/slice/fbc_line_store.v",
    "build/eco/src/rtl/slice/fbc_predict.v",
    "build/eco/src/rtl/slice/fbc_rate.v",
    "build/eco/src/rtl/slice/fbc_quant.v",
    "build/eco/src/rtl/slice/fbc_pack.v",
    "build/eco/src/rtl/slice/fbc_slice.v",
    "build/eco/src/rtl/spine/fbc_stream_slice.v",
    "build/eco/src/rtl/spine/fbc_frame_ctrl.v",
    "build/eco/src/rtl/spine/fbc_spine_port.v",
    "build/eco/src/rtl/spine/fbc_burst_buffer.v",
    "build/eco/src/rtl/spine/fbc_merge.v",
    "build/eco/src/rtl/spine/fbc_axi_writer.v",
    "build/eco/src/rtl/spine/fbc_event_gray.v",
    "build/eco/src/rtl/spine/fbc_gray_watch.v",
    "build/eco/src/rtl/spine/fbc_regs.v",
    "build/eco/src/rtl/mattagami_fbc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mattagami_fbc_tb",
    "files": [
      "build/eco/src/tb/mattagami_fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fbc_slice",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mattagami_fbc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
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
