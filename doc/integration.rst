Mattagami-FBC integration notes
===============================

Mattagami-FBC compresses the GPU's rendered frames at a fixed rate on their
way to the memory fabric. It takes four 128-bit AXI4-Stream inputs, one for
each vertical stripe of the frame, codes every 64x1-pixel tile to exactly
128 or 96 bytes (2:1 or 8:3), and writes the tiles through one 256-bit AXI4
write master at linear addresses, where the display controller reads them.
An AHB-Lite slave on the fabric clock holds the configuration and status.
At 2:1 the block takes 16 pixels and writes one 256-bit beat every cycle of
its 1.11 GHz core clock.

The block is built in ASAP7 as a top level (``mattagami_fbc``) that contains
the spine logic and four copies of one hardened slice (``fbc_slice``). You
receive both levels as layouts, netlists and parasitics, and the slice also
as LEF and Liberty views. The ports, registers and behaviour are given in
*Mattagami-FBC interface*, and the coding, floorplan, clocking and budgets
in *Mattagami-FBC specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period or kind
     - Minimum reset length
     - Drives
   * - ``core_clk``
     - 900 ps (1.11 GHz)
     -
     - slices, burst buffers, merge, AXI master, core side of the register
       file
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     -
     - AHB-Lite register file
   * - ``core_rst_n``
     - asynchronous, active low
     - 16 ``core_clk`` cycles, with ``core_clk`` running
     - every core register, and the AXI port (ARESETn)
   * - ``hresetn``
     - asynchronous, active low
     - 4 ``hclk`` cycles, with ``hclk`` running
     - the register file

Each reset is synchronized inside the block in its own domain, so you can
assert and release it at any time, provided its clock runs for the minimum
length. While a domain is in reset, no port of it takes a transfer:
``pix*_tready`` is 0, no AXI valid is raised, and no AHB transfer is
sampled.

``core_rst_n`` is also the ARESETn of the block's AXI port. The fabric's
port that the block writes into must be reset by the same signal. A core
reset can fall in the middle of a burst, and a fabric port that does not
reset with the block would wait for the rest of that burst and take the
next burst's beats as its own.

A core reset alone loses the frames in flight and makes the core's
configuration invalid. The register file sees this and sends its
configuration again by itself (``STATUS.CFG_VALID`` shows when it has
arrived). Until all four streams next present a ``tuser`` beat, each beat
without ``tuser`` is taken, dropped and counted as a framing error of its
stripe, so the GPU should restart its streams at a frame start.
``FRAME_COUNT`` restarts from 0.

An ``hclk`` reset alone returns the registers to their reset values, and
acts on the core as ``ENABLE`` falling. Frames that have started finish,
and no new frame starts until software enables the block again.

Port budgets
------------

The block's ports are constrained against input and output delays that
the chip's timing must meet on the other side of each port, in ``func``
and in ``shift``. They are listed in *Mattagami-FBC specification*, section
*Budgets*, and the SDC views carry them.

AXI4 write master
-----------------

The block has the AW, W and B channels of one AXI4 master and no read
channels. Tie the fabric port's read side idle (``ARVALID`` 0). The fabric
ties the write signals that the block does not drive:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``AWSIZE``
     - 5 (32 bytes)
   * - ``AWBURST``
     - INCR
   * - ``WSTRB``
     - all ones
   * - ``AWID``, ``BID``
     - one fixed ID
   * - ``AWCACHE``, ``AWPROT``, ``AWLOCK``, ``AWQOS``
     - 0

Each tile is one INCR burst of 4 beats at 2:1 or 3 beats at 8:3, cut in two
where it would cross a 4 KB boundary. Every burst uses the one ID, so
responses return in order. A response other than OKAY sets the sticky
``AXI_ERROR`` status bit. The tile of stripe ``s``, line ``y`` and tile
column ``t`` is written at ``FRAME_BASE + ((y * 4 + s) * T + t) * TB``, with
``T`` tiles a stripe line and ``TB`` of 128 or 96 bytes. A frame therefore
takes ``4 T H TB`` bytes from ``FRAME_BASE`` (``H`` lines), which must be
32-byte aligned.

AHB-Lite slave
--------------

The register file is an AHB-Lite slave without wait states, except for a
transfer that arrives in the first two ``hclk`` cycles after ``hresetn``
rises. That transfer waits, two wait states at most, until the register
file is out of reset. It decodes only ``HADDR[7:2]`` (port ``ahb_haddr``),
so the fabric's decoder must give it a 256-byte window through
``ahb_hsel``. The block has no ``HSIZE``, ``HBURST``, ``HPROT`` or
``HMASTLOCK`` inputs, and every access is taken as a 32-bit access to the
addressed word. Use word accesses only. Connect the bus's ``HREADY`` to
``ahb_hready``. ``ahb_hresp`` is always OKAY. Unmapped words read 0 and
ignore writes.

``irq`` is a registered level on ``hclk``, high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set. The register map is in
*Mattagami-FBC interface*, section *Registers*.

Software sequence
-----------------

To start the block after reset:

1. Write ``RATE``, ``STRIPE``, ``HEIGHT``, ``FRAME_BASE`` and ``WEIGHTS``.
2. Write ``IRQ_ENABLE``.
3. Set ``CTRL.ENABLE``, then let the GPU send frames.

To change the configuration:

1. Clear ``CTRL.ENABLE``.
2. Poll ``STATUS`` until ``IDLE`` is 1. ``IDLE`` is only reported once the
   core has seen ``ENABLE`` fall, every started frame has been written and
   no configuration transfer is pending.
3. Write the configuration registers.
4. Set ``CTRL.ENABLE`` again.

A configuration written while ``ENABLE`` is 1 is not lost. The core stops
starting frames, drains, loads it and starts frames again. Use the sequence
above when you need to know which frame is the first with the new
configuration.

When ``irq`` rises, read ``IRQ_STATUS`` and write the set bits back to
clear them. ``FRAME_DONE`` is set when the last burst of a frame has its
write response, so the frame is then in memory.

After an ``hclk`` reset alone, wait for ``STATUS.IDLE``, then program every
register again and set ``ENABLE``. After a core reset alone no software
action is needed beyond clearing the framing errors it may cause.

Hand-off views
--------------

``make`` builds each level's views from the repository, under
``build/fbc_slice/`` and ``build/mattagami_fbc/``. ``make slice`` lays out
the slice, ``make slice_views`` writes its LEF and Liberty views, and
``make top`` lays out the top. Each GDS is a target of its own
(``make build/fbc_slice/final.gds build/mattagami_fbc/final.gds``). The
flow writes no LEF and no Liberty view of the top.

.. list-table::
   :header-rows: 1

   * - View
     - What it contains
     - Slice
     - Top
   * - GDS
     - the full layout, for the chip's merge
     - ``build/fbc_slice/final.gds``
     - ``build/mattagami_fbc/final.gds``
   * - LEF
     - outline, pins with their layer and place, and routing obstructions
       on M1 to M6
     - ``build/fbc_slice/fbc_slice.lef``
     - not built
   * - Liberty, slow and fast
     - timing model at SS (0.63 V, 100 C) and at FF, one file for each
       corner. The clock latency from the clock pin to the port registers
       is inside the arcs, and the input and output constraints are the
       level's port budgets.
     - ``build/fbc_slice/fbc_slice_slow.lib``,
       ``build/fbc_slice/fbc_slice_fast.lib``
     - not built
   * - Liberty, typical
     - the same model at the typical corner, for power and IR
     - ``build/fbc_slice/fbc_slice_typ.lib``
     - not built
   * - netlist
     - the final Verilog of the level, scan stitched
     - ``build/fbc_slice/final.v``
     - ``build/mattagami_fbc/final.v``
   * - SPEF
     - parasitics extracted from the final layout, one file that serves
       both corners
     - ``build/fbc_slice/final.spef``
     - ``build/mattagami_fbc/final.spef``
   * - SDC
     - constraints for ``func`` and ``shift``
     - ``constraints/fbc_slice.func.sdc``,
       ``constraints/fbc_slice.shift.sdc``, and
       ``build/fbc_slice/views_slow.sdc`` (``_fast``, ``_typ``), the
       ``func`` constraints that each Liberty view was timed with
     - ``constraints/mattagami_fbc.func.sdc``,
       ``constraints/mattagami_fbc.shift.sdc``, and
       ``build/mattagami_fbc/final.sdc``, written by the final stage

The slice's Liberty and LEF are what the top was built against. Timing
closure of the block is judged flat, across both levels, at both corners.
To time it flat, read the top's netlist and each slice's netlist, and each
slice's SPEF with ``-path u_slice0`` to ``-path u_slice3``. Until the top
has Liberty views, read the block the same way in your chip-level timing.

Placing the block
-----------------

The block is a rectangle. Its pins are on the north and south edges only,
on M5 and M7:

- north: the four pixel streams, streams 0 and 2 above the west half and
  streams 1 and 3 above the east half
- south: the AXI and AHB-Lite ports, ``irq``, the clocks, resets and test
  ports, with ``core_clk`` at the centre

Place the block so that the GPU's render output reaches its north edge and
the fabric its south edge, and bring ``core_clk`` to the south centre pin.
The block's clock tree is balanced from that pin.

The block routes signals on M2 to M7 and carries its power grid on M8 and
M9 across its whole area, so route no chip signal over it. Connect the
chip's supply to the block's supply pins on the M8 and M9 grid. The block
keeps its static drop within 2% of the supply on each rail, counted from
those pins (0.5% inside a slice and 1.5% at the top). The drop of the
chip's own grid ahead of the pins is not included.

Scan and test
-------------

The block has full scan. Every register except those of the reset
synchronizers is a scan flop, and the chains are stitched by location
after placement.
Each chain holds registers of one clock and one edge, so no chain needs a
lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Edge
     - Flops a chain
   * - 0 to 15
     - slice *s* holds chains ``4s`` to ``4s+3``
     - ``core_clk``
     - rising
     - 1,068 or 1,069
   * - 16 to 26
     - spine registers
     - ``core_clk``
     - rising
     - 1,047 or 1,048
   * - 27, 28
     - spine port registers next to the slices
     - ``core_clk``
     - falling
     - 570
   * - 29
     - register file
     - ``hclk``
     - rising
     - 250

No chain is longer than the slice's longest, so a full load or unload takes
1,069 shift cycles. The flop counts are those of run t25.

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns
(100 MHz). ``test_mode`` bypasses the reset synchronizers, so the reset ports reach the
registers directly, and drives the test enable of every clock gate. Tie or
drive ``scan_en`` and ``test_mode`` to 0 in functional use.

Figures from the runs
---------------------

Sizes, timing and drop figures come from the block's own runs. The
committed ones are in runs/, and the rest stay in ``build/`` after the run
that made them.

.. list-table::
   :header-rows: 1

   * - Figure
     - File
   * - cells after synthesis, cell, core and die area, setup and hold
       slack, power and wire length of each level
     - ``runs/signoff.csv``
   * - sign-off result of each level, the static IR check among its steps
     - ``runs/fbc_slice.signoff.txt``, ``runs/mattagami_fbc.signoff.txt``
   * - static drop on each rail
     - ``build/signoff/fbc_slice/ir/`` and ``build/signoff/mattagami_fbc/ir/``
       (``VDD.log``, ``VSS.log``), written by ``make signoff``
   * - insertion delay and skew of the slice
     - ``runs/fbc_slice.clock.txt``
   * - slice clock latency at each corner
     - ``build/fbc_slice/fbc_slice_slow.clock.rpt`` (``_fast``, ``_typ``)
   * - insertion delay and skew of the top
     - ``runs/mattagami_fbc.clock.txt``, made from
       ``build/mattagami_fbc/finish.latency.rpt``
   * - scan chain lengths
     - ``build/fbc_slice/final.scan.rpt`` for the slice's four chains,
       ``build/h_checks/scan_top.lengths`` for the top's 30 chains, written
       by ``make scan-shift-top``
   * - results of the project's own checks
     - ``runs/own_checks.rst``
   * - cells of each unit
     - ``runs/unit_cells.rst``

The SRAM views have a typical corner only and an estimated power, so the
timing of paths through them and the drop figures are estimates.
