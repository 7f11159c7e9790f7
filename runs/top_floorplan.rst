Top floorplan with one SRAM column (runs t28 to t31)
====================================================

Release 1.0 (run t27) had a die of 217.73 x 571.32 um, 124,392 um². Outside
the slices it held 9,608 um² of cells and 6,224 um² of SRAM, and the spine
between the slices was 24.3% used (``check_floorplan.py`` on the final DEF
of t27). Its two SRAM columns and the central strip made the spine 114.48 um
wide, and the north half of the spine held little but the port lanes. The
top's outline goal is now 100,000 um². These runs narrow the spine to one
column of the four burst-buffer SRAMs and drop the north band. The
specification's Floorplan section gives the derivation of each size.

Each trial was judged on the repaired global routes (``global_route``
stage) before detailed routing. Setup is at SS and hold at FF, on propagated
clocks, in ps, from the flow's own reports unless marked otherwise. The spine
utilization was measured on t31 and t33 only. The placed layouts of t28 to
t30 were overwritten by the next trial before the check existed.

Run t28: one strip beside a west column
---------------------------------------

The column stood against the west port lane with every SRAM mirrored (FN),
its pins facing a single strip of 21.6 um on the east. Lanes were 4.32 um,
the spine 63.504 um, the south band 13.5 um and the north band 0. The
stream register slices were fenced into the spine's north end, 27 um deep.
The die was 166.752 x 533.52 um (88,965 um²).

Placement and the tree were fine (setup +12.5, hold +10.0 after the tree).
The global router then found 9,218 crowded gcells (capacity 25, usage 26 to
29), 8,187 of them vertical, between x = 85 and 115 um and y = 40 and
180 um, that is in the strip beside the column. Their nets were the SRAMs'
``rd_out`` wires running down to the merge's multiplexers and the W path to
the AXI pins::

   _013588_: u_buffer0.u_sram.u_mem/rd_out[92]@56,156 remap23944/A1@93,113
   net19524: rebuffer14446/Y@96,129 output19524/A@97,12

Hold repair on the global routes then added 2,536 buffers, mostly on SRAM
inputs in the same strip, and the incremental route overflowed by 12,457
tracks. Setup fell from -48.0 to -337.8 ps (TNS -11,749). Detailed routing
was stopped.

Cause: one strip carried the read data of all four SRAMs, 1,024 wires, past
the lower SRAMs. A second band of crowding lay along the lower edge of the
stream fences, where the placer had piled the stream registers against the
fence on their way to their loads.

Run t29: the SRAMs face alternate sides
---------------------------------------

The column moved to the spine's axis. The SRAMs of ``u_slice0`` and
``u_slice2`` face west (N) and those of ``u_slice1`` and ``u_slice3`` east
(FN), each with a strip of 16.2 um on its side, so each strip carries the
read data of two SRAMs and no write path crosses the column. The stream
fences were made 54 um deep. The spine was 74.304 um and the die 177.552 x
533.52 um (94,728 um²).

Crowded gcells fell from 9,218 to 592, and none overflowed (474 edges over
the adjusted capacity, all with free tracks). Most of the 592 lay along the
stream fences' new lower edge at y = 478 um. Setup on the global routes was
-31.7 before repair and +22.1 after, hold +9.5. The run was routed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Router DRC
   * - routed, after repair
     - +9.5
     - +9.2
     - 1
   * - finished
     - +9.3
     - +9.2
     - 1

Two faults came out of it. The router's DRC was an M6 spacing fault on VDD
at the lower edge of ``u_slice0`` (51.41 to 51.62 um, 277.52 to 277.58 um):
with a south band of 13.5 um the slices' edges sat half a strap pitch away
from where they sat in release 1.0, and an M6 strap of the spine ran 0.1 um
from the slice's own M6. And the clock trunk, which ran up the spine's axis
over the SRAM column, got four buffers from the repair after detailed
routing (``load_slew32496`` to ``load_slew31973``, BUFx2 and BUFx3), because
the router buffers wires laid over blocks. The worst setup path, from
``u_merge.beat[1]`` to the write data of ``u_buffer1``'s SRAM, met by
9.3 ps.

Run t30: no stream fences
-------------------------

Run t29's floorplan without the stream fences, to global routing only. The
crowded gcells fell to 25 (1 edge over the adjusted capacity, with free
tracks), and setup was -10.7 before repair and +3.7 after, hold +9.3. The
stream registers settled below their pins without the fences, so the
fences were dropped.

Run t31: south band of 16.2 um and the trunk beside the column
--------------------------------------------------------------

Run t30 with two changes. The south band is 16.2 um, three strap pitches,
which puts the slices' edges back where they were in the M6 grid. The
clock trunk runs up the middle of the strip east of the column (x =
115.66 um), and splits there, since a clock wire over the SRAMs gets
buffers. The die is 177.552 x 536.22 um, 95,207 um².

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - TNS
     - Hold
     - Overflow
   * - tree
     - +0.1
     - 0
     - +10.0
     -
   * - global route, before repair
     - -38.1
     - -168
     - -15.8
     - none (6 edges over the adjusted capacity)
   * - global route, repaired
     - +23.9
     - 0
     - +9.7
     - none (11 edges)
   * - routed
     - +27.9
     - 0
     - +10.0
     - 0 DRC
   * - finished
     - +27.6
     - 0
     - +9.7
     - 0 DRC

The own checks on t31, against release 1.0 (t27):

.. list-table::
   :header-rows: 1

   * - Figure
     - t27
     - t31
   * - die (um²)
     - 124,392
     - 95,207
   * - spine utilization
     - 24.3%
     - 40.6%
   * - flat timing setup, SS, func (ps)
     - +36.1
     - +36.1
   * - flat timing hold, FF, func (ps)
     - +9.5
     - +10.0
   * - spine skew, SS / FF (ps)
     - 45.6 / 40.5
     - 59.2 / 49.9
   * - insertion delay to a slice clock pin, SS, most (ps)
     - 489.6
     - 571.6
   * - hold buffers, top level
     - 3.5%
     - 5.05%
   * - SLVT cells, top level
     - 8.2%
     - 9.64%

The spine's skew at SS, 59.2 ps against its limit of 60 ps, and the later
clock come from the trunk. The repair after detailed routing put two BUFx8
or BUFx10 on each half of the trunk (``wire28418`` to ``wire28421``), where
release 1.0 had one, and the clock ECO could not bring the earliest
branches (504.8 ps) nearer the median (538.9 ps).

The sign-off command was run on t31 with the layout and timing groups
(``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``).
Every group passed but ``goals``, whose outline goal passed and whose two
bench figures were not measured, since the bench was left out::

   PASS  slack        42 of 42 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 1140 s
   figures: die_area_um2=95207 core_area_um2=93670 cell_area_um2=9715.1 wire_length_um=6.214e+05 period_ns=0.9 setup_slack_ns=0.025739 hold_slack_ns=0.008962

Setup at sign-off is +25.7 ps against +65.8 ps in release 1.0, and hold
+9.0 ps against +9.2 ps.

Run t32: the trunk kept from repair
-----------------------------------

In run t31 the spine's clock came 60 to 80 ps later than in release 1.0,
and the spine's skew at SS was 59.2 ps against its limit of 60 ps. The
repair after detailed routing (``repair_routed`` in the route stage) had put two
buffers on each half of the trunk as long wires, so every branch carried
four more cells. Run t32 is t31 with the trunk's two nets set
``dont_touch`` in the tree stage, so the BUFx24 root and repeater drive
each half, about 134 um of M7, alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - t31
     - t32
   * - trunk cells, root to split
     - 6
     - 2
   * - clock ECO start: median, spread of the spine's clock pins (ps)
     - 538.9, 79.7
     - 460.7, 72.7
   * - insertion delay to a slice clock pin, SS, most (ps)
     - 571.6
     - 493.8
   * - spine skew, SS / FF (ps)
     - 59.2 / 49.9
     - 51.5 / 49.9
   * - port register skew, SS, worst slice (ps)
     - 53.4
     - 45.7
   * - setup at SS, flow / sign-off (ps)
     - +27.6 / +25.7
     - +34.5 / +32.2
   * - hold at SS, sign-off (ps)
     - +10.7
     - +4.2
   * - hold at FF, sign-off (ps)
     - +9.0
     - +9.0
   * - flat timing, func: setup SS, hold SS, hold FF (ps)
     - +36.1, +9.7, +10.0
     - +36.1, +3.4, +10.0
   * - hold buffers, top level
     - 5.05%
     - 5.15%

The sign-off command's ``electrical`` group, which holds the clock's
transition limits, passed on t32 (13 of 13 items), as did ``parasitics``,
``slack`` and ``clocks``. The hold at SS of +3.4 ps in flat timing and +4.2
ps at sign-off is the path from ``u_frame_ctrl.stream[0].data_q[117]`` to
``u_port0.out_data_r[117]``, one inverter long, whose launch clock arrives
61 ps before its capture clock at SS. It is met, with less margin than in
t31. The layout of t32 is the one taken into release 1.1.
