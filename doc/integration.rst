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
receive each level as a layout, a netlist with its parasitics and
constraints, a LEF abstract and Liberty timing models. The ports, registers
and behaviour are given in *Mattagami-FBC interface*, and the coding,
floorplan, clocking and budgets in *Mattagami-FBC specification*.

Figures below name the run that made them. Release 1.5 is slice run s39
and top run t66, built and signed off by one ``make signoff`` from a clean
clone of commit 524d93d. The slice's layout is that of release 1.4 (run
s37), and the top's that of run t65. Each figure comes from a make target,
so a later run refreshes it.

Release 1.5
-----------

Release 1.5 lays out the top again with new base layers. ``STATUS.IDLE``
now stays 0 while ``ENABLE`` is 1 and until the core has seen the last
``ENABLE`` written, however short (*Mattagami-FBC interface*, section
*Requests that meet*), so the software sequence of section *Software
sequence* holds after a short or aborted enable as well. The ``ID`` word
at 0x28 reads 0x4642_0200, base-layer revision 2. Every other register,
the AHB timing, the port budgets and the slices and their views are as in
release 1.4.1.

The top's outline is 298.242 x 283.5 um, 0.27 um narrower than release
1.4.1's, because its spine is sized from the synthesized cells. Its LEF is
new: 895 of its 979 pins lie elsewhere than in release 1.4.1, by up to
28.8 um, and the east slices, the east burst-buffer column and the
register file's fence lie 0.27 um further west, with the spine's east
edge.
Take the top's LEF, netlist and views of this release together, and place
it again.

Views
-----

``make handoff`` writes the views of both levels from the final layouts that
``make signoff`` leaves in ``build/``, without running the layout again. It
collects them in ``build/handoff/fbc_slice/`` and
``build/handoff/mattagami_fbc/``, as hard links to the files in ``build/``
where the file system allows. The slice's files are those that the top was
built and timed with.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is the level's name)
     - What it holds
   * - GDS
     - ``LEVEL.gds``
     - the full layout, with the cells' and the slice's layouts merged
       in. The SRAMs are abstract views without a drawn layout.
   * - LEF
     - ``LEVEL.lef``
     - outline, signal pins with their layer and place, the ``VDD`` and
       ``VSS`` pins, and obstructions over every layer that the level uses
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing model at SS (0.63 V, 100 C), FF and typical. The clock
       latency is in every arc and in the clock pins' clock tree path.
   * - netlist
     - ``LEVEL.v``
     - the final gate netlist with the scan chains stitched. The top's
       netlist also lists its fill and tap cells.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typ.spef``
     - parasitics extracted from the final layout. The kit has one set of
       extraction rules, so the three files hold the same extraction.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints as the timer holds them on the extracted
       layout, with every port budget resolved. They need no other file.
   * - clock report
     - ``LEVEL.clock.rpt``
     - insertion delay, skew, tree cells and transition at SS and FF
       (section *Clocks and latency*)
   * - spare list
     - ``LEVEL.spares.csv``
     - every spare cell with its cluster, place and fence, and the gate
       that a used spare serves (section *Spare cells and metal-only
       changes*)

Each Liberty view was written in a session with its corner alone, because
with several corners loaded a fast view takes the slow corner's
clock-to-output. It was written from the mission-mode constraints without
their driving cells, so that no driver's delay is counted into the arcs.

``make handoff`` reads every view back and stops if one fails. Each LEF is
placed alone in an empty floorplan, and its pins must match the netlist's
ports, with both supply pins and its obstructions present. Each Liberty
view is loaded into the timer and instantiated with the netlist's ports,
and every port must take part in an arc or a check, but for the ports
listed under *Ports without timing*. The results are in
runs/handoff_checks.txt (``make handoff-record``).

The top timed with the slice views gives the slack of flat timing at the
slices' pins to within 1.2 ps for setup at SS and 0.7 ps for hold at FF in
release 1.5, run t66 (runs/handoff_checks.txt, and runs/abstract_vs_flat.rst
for the method). You can therefore time the top with its slices as Liberty
views, as the top's own flow does, or flat, with each slice's netlist and
its SPEF read with ``-path u_slice0`` to ``-path u_slice3``.

Placing the block
-----------------

The block is a rectangle of 298.242 x 283.5 um (run t65), nearly square.
Release 1.1 was 177.552 x 536.22 um. Its pins are on the north and south
edges only, on M5 and M7. Spans are measured from the west corner, as the
pins are placed in run t65:

- north: the four pixel streams over the middle of the edge, in the order
  0, 2, 3, 1 from the west, between 101.8 and 196.5 um. Each stream keeps to
  a quarter of about 24 um: ``pix0_*`` from 101.8 to 124.7 um, ``pix2_*``
  from 125.7 to 148.1 um, ``pix3_*`` from 165.3 to 172.5 um and ``pix1_*``
  from 181.7 to 196.5 um.
- south: the test and reset ports between 2 and 94.9 um, the AXI ports
  between 118.5 and 175.7 um, ``core_clk`` at the centre (149.10 um), the
  AHB-Lite ports, ``irq`` and ``hresetn`` between 202.4 and 234.7 um, and
  ``hclk`` among them at 218.60 um

The floorplan allows the AXI ports anywhere from 97.9 to 200.3 um, so a
later run can move them within that span. The four slices stand one in each
quadrant of the block, each 95.85 x 128.52 um (the slice's LEF), with all
296 of their pins on M4 along the edge that faces the spine in the middle of
the block. You need the slice's pins only to time or check the block flat
with its slices.

Place the block so that the GPU's render output reaches its north edge and
the fabric its south edge, and bring ``core_clk`` to the south centre pin.
The block's clock tree is balanced from that pin, and its trunk runs from
there straight up the middle of the block. The block routes signals
on M2 to M7 and carries its power grid on M8 and M9 across its whole area,
so route no chip signal over it.

Ports and budgets
-----------------

Each input and output of the top is constrained by a budget that your chip
must meet on the other side of the port. A budget counts from the mean
arrival of the block's clock at its own registers, not from the edge at the
block's clock pin. In chip timing, the block's edge is therefore its clock
pin's edge plus the mean register latency of section *Clocks and latency*.
In the block's own constraints every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The timing models leave
the driver out, and their arcs are tables on your transition and load.

.. list-table:: Budgets of the top in ``func``
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Input delay, late and early
     - Output delay, late and early
   * - ``pix*_tdata``, ``pix*_tvalid``, ``pix*_tlast``, ``pix*_tuser``,
       and ``pix*_tready`` out
     - ``core_clk``, rising
     - 405 ps, 0 ps
     - 405 ps, 0 ps
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``,
       ``m_axi_bresp`` in, the other ``m_axi_*`` out
     - ``core_clk``, rising
     - 360 ps, 0 ps
     - 450 ps, 0 ps
   * - ``ahb_*`` and ``irq``
     - ``hclk``, rising
     - 1.0 ns, 0 ps
     - 1.0 ns, 0 ps
   * - ``scan_in``, ``scan_out``
     - the clock and edge of the port's chain
     - 100 ps, 0 ps
     - 100 ps, 0 ps
   * - ``core_rst_n``, ``hresetn``
     - none
     - at most 900 ps to the reset synchronizers, no hold check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -

In ``shift`` both clocks run at 10 ns, and every port has 4.0 ns in and out
against its clock.

The slice's views assume the budgets of its own constraints, which the
top's spine meets. The spine's port registers work on the falling edge of
``core_clk``, so the boundary paths are half-cycle paths (*Mattagami-FBC
specification*, section *Boundary paths*). In the slice's constraints every
data input is driven by a ``BUFx4_ASAP7_75t_L``, ``core_clk`` by a
``BUFx8_ASAP7_75t_L``, and every output drives 4 fF.

.. list-table:: Budgets of the slice in ``func``
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Delay, late and early
   * - ``rst_n``, ``pix_*``, ``cfg_*`` in
     - ``core_clk``, falling
     - 220 ps, -85 ps
   * - ``pk_*``, ``st_*`` out
     - ``core_clk``, falling
     - 185 ps, -130 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``core_clk``, rising
     - 450 ps, 0 ps

Ports without timing
~~~~~~~~~~~~~~~~~~~~

These ports have no arc in the Liberty views, and the read-back check
requires exactly them to be without one.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Why
   * - both
     - ``scan_en``, ``test_mode``
     - held at 0 in mission mode
   * - top
     - ``ahb_htrans[0]``
     - drives nothing, since a transfer is told by bit 1 alone
   * - top
     - ``ahb_hresp``
     - tied to OKAY
   * - top
     - ``m_axi_awaddr[4:0]``, ``m_axi_awlen[7:2]``
     - tied to 0, since every burst is 32-byte aligned and at most 4 beats
       long
   * - slice
     - ``pk_bits[0]`` to ``pk_bits[3]``, ``pk_bits[7]``, ``pk_code[8]``
     - tied, since the code format fixes these bits of the code length and
       width

Clocks and latency
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 900 ps (1.11 GHz)
     - slices, burst buffers, merge, AXI master, core side of the register
       file
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - AHB-Lite register file

Each level balances its own tree from its clock pin. At the top, the trunk
runs from the ``core_clk`` pin straight up the middle of the block to a
split at mid-height, and four branches of matched length lead from there to
the four slices' clock pins. Each branch also clocks the spine's registers
in its quadrant, and each stream's register slice and frame control hang
on the branch of the slice that they feed. In run t66 a slice's clock pin
is reached 184.2 to 207.4 ps after the block's at SS (202.6 to 207.6 ps in
release 1.4.1, run e8), and the branches are balanced to the spine's port
registers.

Balance your tree so that the registers that exchange data with the block
see the clock when the block's registers do, which is the latency below
after the block's clock pin. The top's figures count from its own
``core_clk`` pin and the slice's from the slice's. The register figures are
the late latency of each register's active edge, with the constraints'
driver on the clock pin, from ``scripts/check_clocks.tcl`` as ``make
clock-reports`` runs it for the hand-off.

.. list-table:: Latency of ``core_clk`` (clock reports of runs s39 and t66)
   :header-rows: 1

   * - Sinks
     - SS: range, mean
     - FF: range, mean
   * - top: spine registers
     - 346.7 to 398.6 ps, 373.6 ps
     - 217.6 to 263.6 ps, 241.0 ps
   * - top: spine SRAM clock pins
     - 352.5 to 366.5 ps
     - 222.2 to 236.1 ps
   * - top: slice registers, four slices
     - 343.8 to 394.6 ps, 352.4 to 378.8 ps
     - 215.8 to 259.2 ps, 223.2 to 245.7 ps
   * - top: slice SRAM clock pins
     - 330.9 to 372.2 ps
     - 211.7 to 242.9 ps
   * - top: slice clock pins
     - 184.2 to 207.4 ps
     - not in the clock report at FF
   * - slice: registers
     - 164.7 to 189.3 ps, 173.4 ps
     - 94.5 to 115.5 ps, 101.9 ps
   * - slice: SRAM clock pins
     - 151.9 to 166.8 ps
     - 90.4 to 99.1 ps

The spare flops of both levels have their clock pins tied low and count in
none of these figures.

The view figures are the early and late latency that each Liberty view
publishes, at zero input transition, as ``make handoff`` reads them back.

.. list-table:: Latency published by the views (runs s39 and t66)
   :header-rows: 1

   * - View
     - SS: early, late
     - FF: early, late
   * - top, ``core_clk``
     - 293.5 ps, 366.6 ps
     - 189.5 ps, 245.1 ps
   * - top, ``hclk``
     - 61.0 ps, 77.5 ps
     - 36.7 ps, 52.4 ps
   * - slice
     - 129.8 ps, 171.5 ps
     - 79.0 ps, 106.0 ps

In release 1.1 the top's view published ``hclk`` at 229.9 ps early and
248.5 ps late at SS. The register file now sits beside the ``hclk`` pin. The
clock reports cover ``core_clk`` only. They also give the skew within each
slice and the spine and between the spine's and each slice's port
registers, the tree's cells by type and its depth, and the worst transition
over every pin of the tree at SS and FF. runs/fbc_slice.clock.txt and
runs/mattagami_fbc.clock.txt hold the reports of release 1.5. Release
1.4.1 (run e8) published 311.0 and 366.9 ps for ``core_clk`` at SS and
196.8 and 239.5 ps at FF, so a tree balanced to it lies between 17.5 ps
late (early latency at SS) and 5.6 ps early (late latency at FF) against
release 1.5.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - asynchronous, active low
     - 16 rising ``core_clk`` edges, with ``core_clk`` running
     - every core register, and the AXI port (ARESETn)
   * - ``hresetn``
     - asynchronous, active low
     - 4 rising ``hclk`` edges, with ``hclk`` running
     - the register file

Each reset is synchronized inside the block in its own domain, so you can
assert and release it at any time, provided its clock runs for the minimum
length. The two resets need no order, and either can be asserted alone.
While a domain is in reset, no port of it takes a transfer: ``pix*_tready``
is 0, no AXI valid is raised, and an AHB transfer that arrives in the first
two ``hclk`` cycles after ``hresetn`` rises waits with ``ahb_hreadyout`` at
0. While ``hresetn`` itself is low, ``ahb_hreadyout`` is 1 and the master
must drive ``HTRANS`` IDLE. A transfer that was waiting when ``hresetn``
fell is dropped. ``ahb_hreadyout`` follows ``hresetn`` through logic alone,
and that path is excluded from timing and has no arc in the top's Liberty
view, because it carries no edge that the fabric samples.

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

An ``hclk`` reset alone returns the registers to their reset values, except
``FRAME_COUNT``, which the core keeps, and
acts on the core as ``ENABLE`` falling. Frames that have started finish,
and no new frame starts until software enables the block again.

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
ignore writes. The word at 0x28 is ``ID``, which reads 0x4642_0200 and
ignores writes.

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

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on its M8 and M9 grid,
which covers the whole block. Connect the chip's grid to them there. The
block keeps its static drop within 2% of the supply on each rail, from
those pins to any cell or SRAM pin. That budget is shared between the
levels: 0.5% inside a slice, counted from the slice's M6 straps, and 1.5%
at the top. In release 1.5 sign-off gave 0.44% for the slice (s39) and
1.19% for the top (t66), from the sign-off command's IR check in ``make
signoff`` (runs/fbc_slice.signoff.txt, runs/mattagami_fbc.signoff.txt). The
top reaches that figure with the second set of M8 and M9 straps that its
power-grid ECO stage adds. Without them it was 1.51% (run t37). The drop of
your grid ahead of the block's pins comes on top.

The analysis took the power of the cells and of the SRAMs' clock pins from
the sustained workload run of the testbench, and added for each SRAM the
estimate of its array's power in *Mattagami-FBC specification*, section
*Power*, since the SRAM views state power only on their clock pin.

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
1,069 shift cycles. The flop counts are those of runs t33, t47, t56, t62
and t65, which agree (``check_floorplan.py`` on each run's DEF).

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns
(100 MHz). ``test_mode`` bypasses the reset synchronizers, so the reset
ports reach the registers directly, and it drives the test enable of every
clock gate. Tie or drive ``scan_en`` and ``test_mode`` to 0 in functional
use.

Spare cells and metal-only changes
----------------------------------

From release 1.4 both levels carry spare cells in their base layers, so
that a fix after tape-out can be made in the metal layers alone. The spares
stand in clusters of 16 cells: two NAND2, two NOR2, an AND2, an OR2, an
AO21, an AO32, an OAI22, an XOR2, two inverters, a buffer, one scan flop
and a tie-low and a tie-high cell, all LVT. Every standard cell of a level
lies within 20 um of a cluster's centre. *Mattagami-FBC specification*,
section *Spare cells*, derives the mix, the count and the spread.

Every input of a spare, the flop's CLK, SE, SI and D included, is tied to
its cluster's tie-low cell through the cluster's own net
(``spare_017_low`` for cluster 017). Every output is open, the tie-high
cell's too. The spares therefore drive nothing and leave the function as
it is, and the spare flops add no load to the clock tree. They are scan
flops (``SDFHx1``, and ``SDFLx1`` in the spine's port lanes) on no chain,
so the chain lengths of section *Scan and test* do not count them. Every
spare of release 1.5 is unused.

Spare lists
~~~~~~~~~~~

``make handoff`` writes a spare list for each level,
``build/handoff/LEVEL/LEVEL.spares.csv``, from the level's final DEF, and
reads it back against the DEF. It stops if a spare is missing, added or
different. The list has one row a spare cell.

.. list-table::
   :header-rows: 1

   * - Column
     - Holds
   * - ``instance``
     - the instance name, ``spare_NNN_`` and its name in the cluster
       (``spare_017_nand2_0``)
   * - ``cell``
     - the master (``NAND2x1_ASAP7_75t_L``)
   * - ``function``
     - the name in the cluster without its index: ``tie_lo``, ``nand2``,
       ``nor2``, ``and2``, ``or2``, ``ao21``, ``ao32``, ``oai22``,
       ``xor2``, ``inv``, ``buf``, ``dff`` or ``tie_hi``
   * - ``cluster``
     - the cluster number, three digits
   * - ``x_um``, ``y_um``
     - the cell's origin in the level's own coordinates, in um
   * - ``orientation``
     - the cell's orientation as in the DEF
   * - ``fence``
     - the fence that holds the cluster, empty outside every fence
   * - ``serves``
     - the gate of a metal-only change that the spare serves, as named in
       the change's mapping table (``select``, ``or_30``), empty for an
       unused spare

The slice's list is in the slice's own coordinates. Take a spare into the
block through its slice instance's origin and orientation, since
``u_slice0`` and ``u_slice2`` are mirrored (MY).

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 was made this way, and a later change follows the same
steps. Each release from 1.4 keeps what a change needs: the spares, the
spare lists, and the base-layer fingerprint of each level in
``fingerprints/fbc_slice.base.txt`` and ``fingerprints/mattagami_fbc.base.txt``
(release 1.4's, on which release 1.4.1 was made, in ``eco/``). The
fingerprint (``scripts/base_fingerprint.py``) covers every instance with its
master, origin, orientation and placement status, fill, decap and tap cells
included, and a digest of every GDS layer.

1. The released RTL, testbench and scripts stay as they are. The changes
   to the RTL and the testbench are patches in ``eco/``
   (``id_register.rtl.patch``, ``id_register.tb.patch``), which make
   applies to a copy in ``build/eco/src``. The patched RTL is synthesised
   with the released script, as the netlist that equivalence compares.
2. ``make signoff`` builds the release again at four threads, the only
   count that it accepts, and the change stops unless both levels match
   their fingerprints, cells and GDS layers.
3. A mapping table in ``eco/`` (``id_register.map.csv``) gives each pin
   that the change moves: the gate, its function, the spare, the pin, the
   net that it joins and the net that it leaves. Every used spare lies
   within 20 um of the logic that it joins; in release 1.4.1 the longest
   connection spans 11.9 um.
4. ``flow/eco/edit.tcl`` clears dont-touch on exactly the mapped spares,
   their tie nets and the cut port buffers, moves the pins, removes the
   wires of every net whose pins changed, the tie-low nets that the used
   pins leave included, and sets dont-touch again. It moves, adds, removes
   and resizes no cell.
5. ``flow/eco/route.tcl`` routes those nets alone in a scratch database,
   with every other wire held as special wiring, and
   ``scripts/splice_routes.py`` splices the new routes into the edited
   layout. Routed in place, the router also moves neighbouring wires and
   clock trunks, which costs up to 7 ps of slack on this kit. The held
   clock wires are widened by their rule's extra spacing, so that new
   wires keep the clock rule's double spacing.
6. ``flow/eco/finish.tcl`` checks the layout and writes its outputs, and
   the change is signed off with a configuration of its own
   (``signoff/mattagami_fbc_eco.toml``) with the release's limits, a
   ``[frozen]`` table that holds the base layers, placement, clock tree,
   pins, outline and the unused metal layers to the release, and goals of
   no cell added, removed, moved or resized and no net rerouted beyond the
   change's. Flat timing with the released slices and the project's own
   checks follow, the spare check reading the mapping table.
7. ``build/eco/masks.txt`` lists the masks that changed, from the GDS
   digests, and make stops if a layer other than a routing layer or a via
   changed.

A change in the slice also needs a top ECO configuration. It reads the
slice's new views and the patched RTL, keeps the top's base layers, and
feeds flat timing and the hand-off, so that the slice's change is timed and
delivered in the block.

A spare flop that a change takes has its clock hung on the leaf net of the
register that feeds it, so that the two share their clock up to the leaf.
It is spliced into a scan chain of its own clock and edge and checked for
hold at FF and for skew. A spare buffer used as a hold delay counts among
the hold buffers of the level's budget. Release 1.4.1 uses neither.

After a metal-only change you receive new views of the changed levels,
whose base layers, pins and outlines are those of the release.

Room for a change
~~~~~~~~~~~~~~~~~

A metal-only change cannot add hold cells other than spare buffers, so
it must fit in the margins that the release leaves.

.. list-table:: Room that release 1.5 leaves a change (runs s39 and t66)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Limit
     - Room
   * - hold at FF, top, sign-off
     - +6.1 ps
     - +5 ps
     - 1.1 ps
   * - hold at FF, slice, sign-off
     - +12.5 ps
     - met
     - 12.5 ps
   * - hold at FF, flat timing
     - +11.5 ps
     - +5 ps
     - 6.5 ps
   * - spine skew at SS
     - 51.9 ps
     - 60 ps
     - 8.1 ps
   * - spine skew at FF
     - 46.0 ps
     - 60 ps
     - 14.0 ps

Every spare of both levels is unused, and M1 to M9 are free for a change.

The top's hold at FF is the tightest. A change that reroutes a net near the
burst buffers' SRAM inputs, whose views ask 50 ps of hold, or near the
spine's port registers must be timed at FF before it is taken. The spares
leak 0.67 uW in a slice and 1.99 uW at the top level on sign-off's activity
at the typical corner in release 1.4 (runs s37 and t62), 4.7 uW over the
block with four slices, against 2.97 mW of leakage in all. These figures are
estimates from the sign-off
command's per-instance power table; at SS leakage is several times
higher.

Estimates
---------

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64`` in each slice,
``fakeram7_64x256`` in the spine) have abstract views: a typical Liberty
view with power on its clock pin alone, a LEF and no drawn layout. So:

- every timing figure of a path that starts or ends at an SRAM is an
  estimate at SS and FF, which the constraints cover with a 10% derate on
  the SRAMs in place of 5%
- the latency of the SRAM clock pins rests on their typical pin load
- the power and IR drop figures rest on the SRAM power assumed above
- the GDS holds no SRAM layout, so DRC and LVS of the chip see the SRAMs
  as empty boxes until the real macros replace them

Figures from the runs
---------------------

Figures in runs/ are committed with the run that made them, release 1.5's
from runs s39 and t66. The rest stay in ``build/`` after the make target
that made them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run s39
     - Top, run t66
   * - outline (um)
     - 95.85 x 128.52
     - 298.242 x 283.5
   * - utilization
     - 67.2% of the core (own check)
     - 50.6% of the spine (own check)
   * - spare cells
     - 44 clusters, 1.99% of the cell area
     - 129 clusters, 2.42% of the cell area
   * - setup at SS, sign-off
     - +53.9 ps
     - +96.9 ps
   * - hold at SS and FF, sign-off
     - +31.3 ps, +12.5 ps
     - +17.5 ps, +6.1 ps
   * - decap area
     - 2,817.7 um²
     - 13,645.7 um²
   * - static drop, sign-off
     - 0.44%
     - 1.19%
   * - flat timing in ``func``, setup at SS, hold at SS and FF
     -
     - +43.5 ps, +17.6 ps, +11.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - File
     - Target
   * - cells, area, setup and hold slack, power and wire length of each
       level
     - ``runs/signoff.csv``
     - ``make signoff SIGNOFF_FLAGS=--record``
   * - sign-off result of each level, the static IR drop among its steps
     - ``runs/fbc_slice.signoff.txt``, ``runs/mattagami_fbc.signoff.txt``
     - ``make signoff``
   * - read-back of the views, and the views against flat timing
     - ``runs/handoff_checks.txt``, ``build/handoff/checks/``,
       ``build/mattagami_fbc/abstract_vs_flat.rpt``
     - ``make handoff``, then ``make handoff-record SLICE_RUN=... TOP_RUN=...``
   * - insertion delay, skew, tree and transition of each level
     - ``runs/fbc_slice.clock.txt``, ``runs/mattagami_fbc.clock.txt``,
       ``build/handoff/LEVEL/LEVEL.clock.rpt``
     - ``make clock-reports``, then ``make handoff-record``
   * - scan chain lengths
     - ``build/fbc_slice/final.scan.rpt`` for the slice's four chains,
       ``build/h_checks/scan_top.lengths`` for the top's 30 chains
     - ``make scan-shift-top``
   * - static drop on each rail
     - ``build/signoff/fbc_slice/ir/`` and ``build/signoff/mattagami_fbc/ir/``
       (``VDD.log``, ``VSS.log``)
     - ``make signoff``
   * - results of the project's own checks
     - ``runs/own_checks.rst``
     - ``make own-checks``
   * - spare list of each level
     - ``build/handoff/LEVEL/LEVEL.spares.csv``
     - ``make handoff``
   * - base-layer fingerprint of each level
     - ``fingerprints/fbc_slice.base.txt``,
       ``fingerprints/mattagami_fbc.base.txt``
     - ``make base-fingerprint``, compared by ``make own-checks``
   * - cells of each unit
     - ``runs/unit_cells.rst``
     - the synthesis of each unit that the record describes
   * - slack, cells, utilization, decap area and router violations at the
       flow's final timing
     - ``build/fbc_slice/14_final.rpt``, ``build/mattagami_fbc/finish.rpt``
     - ``make slice``, ``make top``
   * - SRAM columns, die aspect, channels and spine utilization
     - printed by ``scripts/check_floorplan.py``
     - ``make check-floorplan-slice``, ``make check-floorplan-top``
   * - insertion delay, skew and trunk branches before the hand-off
     - ``build/h_checks/clocks_slice_slow.log`` and ``_fast.log``,
       ``build/h_checks/clocks_top_slow.log`` and ``_fast.log``
     - ``make check-clocks-slice``, ``make check-clocks-top``
   * - flat timing in each mode
     - ``build/mattagami_fbc/flat_timing.func.rpt``,
       ``build/mattagami_fbc/flat_timing.shift.rpt``
     - ``make top_flat_timing``
