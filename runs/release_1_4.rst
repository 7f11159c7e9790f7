Release 1.4 against release 1.3 (runs s37 and t62 against s33 and t56)
======================================================================

Both releases were built by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone at four threads: release 1.3 from commit a2a4d86 (slice run
s33, top run t56), release 1.4 from commit 8a70280 (slice run s37, top run
t62), which took 68 minutes. Both give SIGNOFF PASS at both levels, with
flat timing and every own check passing; in 1.4 the own checks include the
spare checks and the base-layer fingerprints, which the rebuilt layouts
matched. The logic, the constraints, the outlines and the power grid are
the same in both. Release 1.4 adds the spare cells and repairs the top's
setup to 60 ps on the extracted routes (runs/spares_1_4.rst). Slice run
s37 has the same DEF as s36, and top run t62 the same as t61. The figures
come from the two runs' sign-off reports, their flat timing and own checks
(runs/release_checks.txt) and ``make handoff`` (runs/handoff_checks.txt,
``runs/*.clock.txt``).

A first release run from commit 5ed95fc, without the routed setup margin,
was stopped once trial t61 had shown the margin's gain, during the
slice's sign-off, with every check that had run passing.

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, by fence
     - Cells
     - Area
     - Share of standard cells
     - Farthest cell
   * - slice
     - 44, no fences
     - 704
     - 73.1 um²
     - 1.99%
     - 16.1 um
   * - top level
     - 130: 111 outside the fences, 4 in each port lane, 3 in
       ``registers``, none in ``port_reset``
     - 2,080
     - 216.1 um²
     - 2.43%
     - 15.7 um

The block holds 306 clusters (four slices and the top level), 4,896 cells
and 508.5 um². The spares leak 0.67 uW in a slice and 1.99 uW at the top
level, 4.7 uW over the block, against 2.97 mW of leakage in all. These are
estimates from the sign-off command's per-instance power table, on its
activity at the typical corner.

Area and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - slice standard cells, with spares
     - 3,620.7 um²
     - 3,681.3 um²
   * - slice standard cells, without spares
     - 3,620.7 um²
     - 3,608.2 um²
   * - top-level standard cells, with spares
     - 8,737.1 um²
     - 8,900.9 um²
   * - top-level standard cells, without spares
     - 8,737.1 um²
     - 8,684.8 um²
   * - slice utilization (sign-off, own check)
     - 66.7%, 66.7%
     - 67.2%, 67.2%
   * - spine utilization
     - 50.0%
     - 50.6%
   * - outlines
     - 12,319 and 84,628 um²
     - unchanged

Timing
------

In ps, in mission mode. Scan shift gives the same hold figures at the top
and in flat timing, and more setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - slice setup at SS / FF, sign-off
     - +61.3 / +152.6
     - +53.9 / +151.2
   * - slice hold at SS / FF, sign-off
     - +32.5 / +13.0
     - +31.3 / +12.5
   * - top setup at SS / FF, sign-off
     - +89.0 / +264.4
     - +67.8 / +240.5
   * - top hold at SS / FF, sign-off, both modes
     - +23.0 / +6.5
     - +23.0 / +8.1
   * - flat setup at SS / FF
     - +51.6 / +285.2
     - +43.5 / +282.6
   * - flat hold at SS / FF, both modes
     - +22.4 / +12.0
     - +23.3 / +11.6
   * - slice views against flat timing, setup / hold
     - -1.0 / +0.4
     - -1.1 / +0.7

runs/worst_paths.rst gives the worst paths of 1.4 and what limits each.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - hold buffers, slice
     - 3.75%
     - 3.72%
   * - hold buffers, top level
     - 4,880, 4.27%
     - 5,175, 4.51%
   * - hold buffers, all levels
     - 3.95%
     - 4.02%
   * - SLVT, slice / top level / all levels
     - 14.0% / 8.1% / 11.9%
     - 12.8% / 6.5% / 10.7%

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 1.3
     - 1.4
   * - slice clock pins from ``core_clk`` at SS
     - 167.5 to 184.1
     - 202.6 to 207.6
   * - insertion delay at SS, most (the spine)
     - 388.7
     - 408.9
   * - insertion delay inside a slice at SS, most
     - 203.6
     - 189.3
   * - skew in a slice at SS / FF
     - 37.2 / 23.8
     - 37.4 / 25.0
   * - skew in the spine at SS / FF
     - 54.8 / 40.9
     - 53.4 / 39.1
   * - port register skew, worst slice, at SS / FF
     - 33.2 / 29.5
     - 41.8 / 31.0
   * - top view's ``core_clk`` latency at SS, early / late
     - 292.1 / 358.3
     - 311.0 / 366.9

The slice's own tree is 14 ps shorter at SS, and the top's branches are
balanced to the spine's port registers, so the slices' clock pins are
reached later and nearer together (spread 4.9 ps against 16.6 ps).

Power, drop and wires
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - power, block (sign-off)
     - 189.18 mW
     - 189.16 mW
   * - power, slice
     - 34.18 mW
     - 34.21 mW
   * - static drop, slice / top
     - 0.42% / 1.19%
     - 0.44% / 1.19%
   * - wire length, slice / top
     - 228,610 / 480,127 um
     - 228,724 / 481,943 um
