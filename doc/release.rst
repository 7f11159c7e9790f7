Mattagami-FBC release 1.5
=========================

Release 1.5 is the version of Mattagami-FBC that you take into a chip. It
lays the top out again with new base layers. One ``make signoff`` from a
clean clone of commit 524d93d gives SIGNOFF PASS for the slice (run s39,
with the layout of release 1.4) and the top (run t66), flat timing closes
in both modes at SS and FF, and every one of the project's own checks
passes. runs/fbc_slice.signoff.txt, runs/mattagami_fbc.signoff.txt and
runs/release_checks.txt hold the excerpts of that run, and runs/signoff.csv
its figures.

Changes from release 1.4.1
--------------------------

- ``STATUS.IDLE`` is 0 while ``CTRL.ENABLE`` is 1, and until the core has
  seen the last ``ENABLE`` written and every frame that it started has its
  last write response. In release 1.4.1 an ``ENABLE`` set and cleared
  within about 20 ns could start a frame that was written after ``IDLE``
  read 1, and ``IDLE`` could read 1 for one cycle with ``ENABLE`` set at
  the end of a configuration transfer. The register file now holds the
  enable that it sends until the core echoes it (*Mattagami-FBC
  specification*, section *Configuration crossing*).
- ``ID`` reads 0x4642_0200 (base-layer revision 2, metal revision 0) and
  is part of the RTL. Every other register is as in release 1.4.1.
- The top is laid out again. Its outline is 298.242 x 283.5 um (84,552
  um²), 0.27 um narrower, and 895 of its 979 pins moved, by up to 28.8 um,
  so its LEF, netlist and views are new. The slice and its views are
  unchanged.
- Each level's flow checks its final layout with the router's rules after
  every repair and the fill, and CI gates on that check.
- The false path from the reset ports to every register data pin is
  removed; every path from those ports keeps the 900 ps bound.
- ``make clock-gates``, in CI and the own checks, checks that every clock
  gate stays closed while disabled.
- Release 1.4.1's metal-only change is no longer built. Its patches,
  scripts and configuration stay in the tree and run at commit 1277b2a.
  The base-layer fingerprints of this release are in ``fingerprints/``,
  and release 1.4's stay in ``eco/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (s38, e8)
     - 1.5 (s39, t66)
   * - top setup at SS / hold at SS and FF, sign-off (ps)
     - +67.8 / +23.0, +8.1
     - +96.9 / +17.5, +6.1
   * - flat setup at SS / hold at SS and FF (ps)
     - +43.5 / +23.3, +11.6
     - +43.5 / +17.6, +11.5
   * - spine skew at SS and FF (ps)
     - 53.4, 39.1
     - 51.9, 46.0
   * - top hold buffers
     - 4.51%
     - 4.27%
   * - top static drop
     - 1.19%
     - 1.19%
   * - power (mW)
     - 189.16
     - 189.00

runs/release_1_5.rst records the causes, the trials and the figures.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with one metal-only change on the top, the
read-only ``ID`` word at 0x28. One ``make signoff`` from a clean clone of commit f1f47fe
builds release 1.4 again, which gives SIGNOFF PASS for the slice (run s38)
and the top (run t63) with the same layouts as runs s37 and t62, and then
builds the change on it, which gives SIGNOFF PASS in its own configuration
(run e8). Flat timing closes in both modes at SS and FF for both tops, and
every one of the project's own checks passes on both.
runs/fbc_slice.signoff.txt, runs/mattagami_fbc.signoff.txt,
runs/mattagami_fbc_eco.signoff.txt and runs/release_checks.txt hold the
excerpts of that run, and runs/signoff.csv its figures.

Changes from release 1.4
------------------------

- The word at 0x28 is ``ID``, which reads 0x4642_0101 (part code 0x4642,
  base-layer revision 1, metal revision 1) and ignores writes. Release 1.4
  reads 0 there. Every other word is as in release 1.4, and so are the
  AHB timing, the slices and every port.
- The change takes 14 spare cells of the top's clusters 006, 107 and 108
  and reroutes 31 nets, with no cell added, removed, moved or resized
  (*Mattagami-FBC specification* of release 1.4.1, section *Metal-only
  change of release 1.4.1*).
- Seven masks differ from release 1.4: M1, V1, M2, V2, M3, V3 and M4. M5 to
  M9, V4 to V8, the cell layers and the slices are release 1.4's.
- The released RTL, testbench and layout flow are unchanged, so ``make``
  still rebuilds release 1.4 exactly. The RTL and testbench changes are
  patches in ``eco/``, and the change has its own flow (``flow/eco/``) and
  sign-off configuration (``signoff/mattagami_fbc_eco.toml``).
- The base-layer fingerprints carry a digest of every GDS layer, and the
  change starts only from a rebuild that matches them.
- The hand-off's top views are release 1.4.1's. The top's LEF pins equal
  release 1.4's, and the top's spare list names the gate that each used
  spare serves.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (t62)
     - 1.4.1 (e8)
   * - ``ahb_hrdata`` setup at SS, worst bit, flow (ps)
     - +1,027.1
     - +943.2
   * - ``ahb_hrdata`` hold at FF, worst bit, flow (ps)
     - +43.8
     - +43.8
   * - nets rerouted, cells added, moved, removed or resized
     - 
     - 31, 0
   * - top setup at SS / hold at SS and FF, sign-off (ps)
     - +67.8 / +23.0, +8.1
     - +67.8 / +23.0, +8.1
   * - flat setup at SS / hold at SS and FF (ps)
     - +43.5 / +23.3, +11.6
     - +43.5 / +23.3, +11.6
   * - power (mW)
     - 189.16
     - 189.16

runs/eco_1_4_1.rst records the change, its trials and the slack of the
touched paths, and runs/release_1_4_1.rst compares the two releases.

Release 1.4
-----------

Both levels of release 1.4 give SIGNOFF PASS in one ``make signoff`` from a
clean clone of the release commit 8a70280 (slice run s37, top run t62),
flat timing closes in both modes at SS and FF, and every one of the
project's own checks passes.

Changes from release 1.3
------------------------

Release 1.3 (commit a2a4d86, slice run s33, top run t56) held no spare
cell, so any fix after tape-out would have needed a full mask set. Release
1.4 puts spare cells into the base layers of both levels. The logic, the
constraints, the testbench, the outlines, the pins and the power grid are
unchanged.

- Clusters of 16 spare cells (two NAND2, two NOR2, AND2, OR2, AO21, AO32,
  OAI22, XOR2, two inverters, BUFx2, a scan flop, a tie-low and a
  tie-high cell) are spread over each level after global placement, fixed,
  with every input tied low and every output open: 44 in a slice and 130
  at the top level, 2.0% and 2.4% of their standard-cell area, every cell
  within 16.1 um of a cluster (*Mattagami-FBC specification*, section
  *Spare cells*).
- Every later stage of the flow compares the spares with the record of
  the stage that made them and stops on a difference.
- The floorplan check, in CI and in ``make own-checks``, checks the spares'
  mix, share, reach and ties, and that every scan flop is on a chain but a
  spare one with its clock tied.
- The base layers of each level are fingerprinted in ``eco/``, and ``make
  own-checks`` compares a rebuild with them. ``make signoff`` refuses any
  thread count but 4.
- ``make handoff`` writes a spare list of each level and reads it back.
  The pictures draw the spares.
- The top's routed repair works to a setup margin of 60 ps. Without it one
  SRAM address bit limited setup at +34.7 ps (run t59).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (s33, t56)
     - 1.4 (s37, t62)
   * - top setup at SS, sign-off (ps)
     - +89.0
     - +67.8
   * - top hold at SS / FF, sign-off (ps)
     - +23.0 / +6.5
     - +23.0 / +8.1
   * - flat setup at SS (ps)
     - +51.6
     - +43.5
   * - flat hold at SS / FF (ps)
     - +22.4 / +12.0
     - +23.3 / +11.6
   * - slice setup at SS / hold at FF (ps)
     - +61.3 / +13.0
     - +53.9 / +12.5
   * - hold buffers, top level
     - 4.27%
     - 4.51%
   * - spine skew at SS / FF (ps)
     - 54.8 / 40.9
     - 53.4 / 39.1
   * - top view's ``core_clk`` latency at SS, early / late (ps)
     - 292.1 / 358.3
     - 311.0 / 366.9
   * - power (mW) and static IR drop, top
     - 189.18, 1.19%
     - 189.16, 1.19%

A tree balanced to the latency of release 1.3 is 1.1 to 18.9 ps early
against 1.4 (*Mattagami-FBC integration notes*, section *Clocks and
latency*). runs/spares_1_4.rst records the trials, failed ones included,
and runs/release_1_4.rst compares the releases in full. The integration
notes, section *Spare cells and metal-only changes*, say how a metal-only
change is made and the room that 1.4 leaves it.

Changes in release 1.3
----------------------

Release 1.2 (commit e9f8b3c, slice run s31, top run t47) left the top's
hold buffers at 6.98% of its cell area, against the limit of 7%, and its
hold at SS at +0.5 ps, so any later change of the top's layout would have
failed the limit. The two figures had separate causes (runs/hold_1_3.rst).
The logic, the constraints, the testbench, the slice, the outlines and the
power grid are unchanged.

- The register slice and the frame-control registers of each stream hang
  on the clock leaf of the slice that they feed, wherever they are placed.
  In 1.2 stream 0's frame control hung on its quadrant's leaf, which shared
  only the trunk with its port registers, and that path was the thinnest
  hold at SS.
- Every hold repair of the top buffers only the ends under its margin. By
  default the router's repair also pads ends that meet the margin
  narrowly, and in 1.2 that padding made about half of the top's hold
  buffers.
- The clock ECO repairs hold to 12 ps, 16 ps on the pixel and scan inputs,
  for the gap between the router's extraction and sign-off's.
- Setup is repaired to 50 ps on the global routes. Without that margin the
  top kept +38.3 ps at sign-off (run t52).
- Reports of the top's hold buffers by group (``make hold-groups``), of the
  worst pixel-input and frame-control hold paths (``make hold-paths``) and
  of the top's power by kind (``make power-split``). ``make worst-paths``
  now writes setup and hold at both corners.

The grid was tried with the ECO stage's M8 and M9 straps laid before
placement (runs t48 and t50). Both trials moved the placement and gave
more hold buffers, so the power-grid ECO stage stays. The views keep their
pins and outline, and the top's published ``core_clk`` latency rose by 1.2
to 9.0 ps (*Mattagami-FBC integration notes*, section *Clocks and latency*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (s31, t47)
     - 1.3 (s33, t56)
   * - hold buffers, top level
     - 8,832, 6.98%
     - 4,880, 4.27%
   * - hold buffers on the pixel inputs
     - 3,813, 3.12%
     - 2,204, 2.10%
   * - top hold at SS / FF, sign-off (ps)
     - +0.5 / +5.8
     - +23.0 / +6.5
   * - flat hold at SS / FF (ps)
     - +3.7 / +7.8
     - +22.4 / +12.0
   * - top setup at SS, sign-off (ps)
     - +101.0
     - +89.0
   * - flat setup at SS (ps)
     - +51.6
     - +51.6
   * - SLVT, top level
     - 4.1%
     - 8.1%
   * - spine skew at SS / FF (ps)
     - 51.1 / 37.5
     - 54.8 / 40.9
   * - power (mW) and static IR drop, top
     - 189.09, 1.19%
     - 189.18, 1.19%
   * - top wire length (um)
     - 487,229
     - 480,130

runs/hold_1_3.rst records the measurement, the budget and the trials, and
runs/release_1_3.rst compares the releases in full.

Changes in release 1.2
----------------------

Release 1.1 (commit ba7c11e, slice run s27, top run t33) kept each slice's
four SRAMs in one column, so the slice was about five times as tall as it
was wide and the top, with two slices on each side, about three times. A
chip floorplan takes a nearly square block more easily, and the north half
of the 1.1 spine was 15% used. The top's outline goal is now at most
90,000 um². The logic, the constraints and the testbench are unchanged.

- Each slice's SRAMs stand in two columns, one for each bank, all with
  their pins towards the spine edge. The odd bank's pins face a channel of
  14.04 um between the columns. The slice is 95.85 x 128.52 um.
- The slice's rows are filled with decap where it fits.
- The spine's width comes from its contents, 55% used. The burst buffers
  stand in two columns of two facing a central strip, each beside its
  slice's code outputs, so the die centre and the clock branches are clear
  of SRAMs and the trunk runs up the spine's axis.
- The register file, with its unnamed gates, is fenced into the south band
  under the south-east slice, with the AHB pins over it and ``hclk`` at its
  middle. The ``hclk`` latency in the top's slow view fell from
  229.9 / 248.5 ps to 85.4 / 97.7 ps.
- A power-grid ECO stage after routing lays M8 and M9 straps halfway
  between the grid's.
- Own checks: the slice's two SRAM columns, the top's aspect (at most 1.2)
  and each clock branch against the trunk's share of the insertion limit.
  ``make signoff`` now runs the floorplan checks of both levels.

The top's pins keep their edges, but their places along them changed
(*Mattagami-FBC integration notes*, section *Placing the block*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (s27, t33)
     - 1.2 (s31, t47)
   * - slice die (um)
     - 50.544 x 254.88
     - 95.85 x 128.52
   * - top die (um)
     - 177.552 x 536.22
     - 298.512 x 283.5
   * - top die area (um²)
     - 95,207
     - 84,628
   * - spine utilization
     - 40.6%
     - 50.5%
   * - top setup at SS, sign-off (ps)
     - +32.2
     - +101.0
   * - top hold at FF / SS, sign-off (ps)
     - +9.0 / +4.2
     - +5.8 / +0.5
   * - flat timing, setup at SS / hold at FF (ps)
     - +36.1 / +10.0
     - +51.6 / +7.8
   * - insertion delay at SS, most (ps)
     - 493.8
     - 388.3
   * - hold buffers, top level
     - 5.2%
     - 6.98%
   * - power (mW) and static IR drop, top
     - 196.48, 0.82%
     - 189.09, 1.19%
   * - top wire length (um)
     - 621,620
     - 487,229

runs/floorplan_1_2.rst records the trials that led to this floorplan, and
runs/release_1_2.rst compares the releases in full. runs/release_1_1.rst
compares release 1.1 with release 1.0.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of the slice, the spine and the top, with the SRAM, clock-gate
       and synchronizer wrappers
     - ``rtl/``
   * - reference model and its test cases
     - ``model/``, ``tests/cases/``
   * - top and slice testbenches, scan shift and four-state reset benches
     - ``tb/``, ``tests/``
   * - constraints for mission mode and scan shift, at both levels
     - ``constraints/``
   * - synthesis, floorplan, power grid, pins, scan, placement, clock tree,
       routing, clock ECO, fill and view scripts
     - ``flow/``, ``tools/``
   * - the project's own checks
     - ``scripts/``
   * - base-layer fingerprints of both levels
     - ``fingerprints/``
   * - release 1.4's fingerprints, and the patches and mapping table of the
       metal-only change of release 1.4.1, which runs at commit 1277b2a
     - ``eco/``
   * - that change's edit, route, splice and finish scripts
     - ``flow/eco/``
   * - sign-off configurations of the slice, the top and release 1.4.1's
       change, and the specification's limits
     - ``signoff/``
   * - plan, interface, review, verification, integration notes
     - ``doc/``
   * - records of the layout and sign-off runs
     - ``runs/``

Views
-----

``make handoff``, run after ``make signoff``, builds these views of both
levels from the final layouts without running the layout again, reads each
one back, and collects them in ``build/handoff/LEVEL/``.
*Mattagami-FBC integration notes*, section *Views*, describes each file.

.. list-table::
   :header-rows: 1

   * - View
     - ``fbc_slice``
     - ``mattagami_fbc``
   * - merged GDS
     - yes
     - yes, with the slices' layouts in it
   * - LEF abstract with pins, obstructions and supply pins
     - yes
     - yes
   * - Liberty at SS, FF and typical, with the level's clock latency
     - yes
     - yes, the slices timed by their own views
   * - final gate netlist with scan
     - yes
     - yes
   * - SPEF at SS and FF
     - yes
     - yes
   * - SDC of mission mode and scan shift
     - yes
     - yes
   * - clock report
     - yes
     - yes
   * - spare cell list
     - yes
     - yes

Known limits
------------

- The SRAMs have abstract views: a typical-only Liberty view with power
  on its clock pin alone, a LEF and no drawn layout. Every timing figure
  of a path at an SRAM, the SRAM power and therefore the IR drop are estimates, and the GDS
  holds the SRAMs as empty boxes.
- The SPEF of both corners comes from one extraction, because the kit has
  one set of extraction rules.
- Mutant survivors and weaknesses are listed in *Mattagami-FBC
  verification*, section *Survivors and weaknesses*. The sign-off command
  lists two survivors at the top and one in the slice: the stripe-0
  framing-error count through a core reset and the odd-group error SRAM
  written in every cycle, which no port shows, and slice 0's reset held
  high, which the four-state reset run shows but the mutant check does not
  run. A clock gate held open, which it listed once, is shown by ``make
  clock-gates``.
- No run covers an EXOKAY response, ``PIXEL_LANES`` = 2 at the top level,
  or scan capture. Scan shift is simulated through every chain.
- The path from ``hresetn`` to ``HREADYOUT`` is excluded from timing. It
  carries no edge that the fabric samples, and the testbench checks
  ``HREADYOUT`` at every release of ``hresetn``.
- Layout results repeat exactly only at the same thread count (``THREADS``
  = 4, the default).
- The top testbench takes 43 to 69 minutes to build in Verilator through
  ``tests/run_bench.sh`` on this machine, with other builds beside it.
- The top's thinnest hold is +6.1 ps at FF, from slice 3's spine port
  register ``u_port3.in_code_r[68]`` into stream 0's credit count in the
  frame control. The spine's skew is 51.9 ps at SS against 60 ps. A
  metal-only change must fit in these margins.
- The flow of a metal-only change has made one change, on release 1.4's
  top, and runs at commit 1277b2a only. It has not yet taken a spare flop,
  a spare buffer as a hold delay, or a change in the slice, whose top ECO
  configuration is not written.
- ``ID`` is read only after power-on reset in the testbench, with writes
  of all zeros and all ones by single transfers.
- Every input's hold counts from one reference register that shares only
  the trunk with the capture register, so each pixel input carries about
  two hold cells whatever the placement (runs/hold_1_3.rst).
- The top's static drop is 1.19%, against 1.5%, with the M8 and M9 straps
  of the power-grid ECO stage. Without them it was 1.51% in release 1.2.
- The spine holds 41,349 cells against the plan's first estimate of 25,000,
  and a slice 21,070 against 65,000. *Mattagami-FBC specification* gives the
  measured sizes.
