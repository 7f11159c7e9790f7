Release 1.4.1 against release 1.4 (run e8 against t62)
=======================================================

Both releases were built by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone at four threads: release 1.4 from commit 8a70280 (slice run
s37, top run t62) in 68 minutes, release 1.4.1 from commit f1f47fe in 100
minutes. The run of 1.4.1 rebuilt release 1.4 (runs s38 and t63, with the
same DEFs as s37 and t62 and both fingerprints matched, GDS layers
included), signed off both levels, and then built and signed off the
metal-only change (run e8) in its own configuration. Every sign-off gave
SIGNOFF PASS, and flat timing and every own check passed on both tops. The
figures come from the sign-off reports (runs/*.signoff.txt,
runs/signoff.csv), the flat timing and own checks (runs/release_checks.txt)
and ``make handoff`` (runs/handoff_checks.txt, ``runs/*.clock.txt``).

What changed
------------

The top reads 0x4642_0101 at 0x28 (``ID``). 14 spare cells of clusters
006, 107 and 108 serve it, and 31 nets are routed again on M1 to M3. No
cell is added, removed, moved or resized, and the clock tree, the pins, the
outline and M5 to M9 with V4 to V8 are those of release 1.4 (sign-off's
frozen check of e8). Seven masks differ: M1, V1, M2, V2, M3, V3 and M4.
runs/eco_1_4_1.rst gives the mapping, the nets and the trials.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (t62)
     - 1.4.1 (e8)
   * - setup at SS, top, sign-off
     - +67.8 ps
     - +67.8 ps
   * - hold at SS and FF, top, sign-off
     - +23.0, +8.1 ps
     - +23.0, +8.1 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +43.5, +23.3, +11.6 ps
     - +43.5, +23.3, +11.6 ps
   * - ``ahb_hrdata``, worst bit, setup at SS and hold at FF (flow)
     - +1,027.1, +43.8 ps
     - +943.2, +43.8 ps
   * - cells synthesized from the RTL
     - 41,304
     - 41,323 (the patched RTL, for equivalence)
   * - cell area of the top level
     - 8,900.89 um²
     - 8,900.89 um²
   * - wire length
     - 481,943 um
     - 482,310 um
   * - power
     - 189.164 mW
     - 189.165 mW
   * - static drop, VDD
     - 1.19%
     - 1.19%
   * - spine skew at SS and FF
     - 53.4, 39.1 ps
     - 53.4, 39.1 ps
   * - insertion delay, spine at SS
     - 408.9 ps
     - 408.9 ps
   * - hold buffers, top level
     - 4.51%
     - 4.51%
   * - spares in use
     - none
     - 14 of 2,080 at the top level
   * - top view's ``hclk`` latency at SS, early and late
     - 60.94, 81.76 ps
     - 60.95, 81.80 ps
   * - scan chains
     - 30
     - 30

The slice is unchanged: run s38 has the DEF, the views and the sign-off
figures of run s37. The cells synthesized from the patched RTL count the
``ID`` decoder, which the layout does not use; the change's netlist is the
released one with 14 spares connected, and sign-off's equivalence and RTL
checks prove it equal to both the patched synthesis and the patched RTL.
