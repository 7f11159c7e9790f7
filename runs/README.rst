Mattagami-FBC runs
==================

Each row is one run of the layout flow or of the sign-off command that
decided something. WNS is the worst setup slack at SS and hold the worst
hold slack at FF, both in ps, on placement estimates before the tree, on
propagated clocks after it, and on extracted parasitics at ``final``.
Overflow is the global router's, and DRC the detailed router's markers.
Area is the standard-cell area in um². A record in this folder gives the
cause and fix of each run marked with one.

Slice (``fbc_slice``)
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - s1
     - synthesis
     - met
     - 0
     -
     -
     -
     - 3,217
     - 23,054 cells, 4,686 registers
   * - s2
     - placement
     - -7.3
     - -7.3
     - +0.9
     -
     -
     - 3,540
     - core 44.77 x 252.72 um at 66%
   * - s3
     - clock tree
     - -80.6
     - -3,360
     - +10.0
     -
     -
     - 3,756
     - slice_sram_clock.rst
   * - s4
     - clock tree
     - -35.4
     - -697
     - +10.0
     -
     -
     - 3,756
     - slice_sram_clock.rst
   * - s5
     - final
     - -225.0 (global route)
     - -21,130
     - -4.5
     - 30% of the die
     - 0
     - 3,931
     - slice_placement_aims.rst
   * - s6
     - final
     - -8.3
     - -12.2
     - +3.6
     - none
     - 0
     - 4,038
     - slice_placement_aims.rst
   * - s9
     - final
     - +5.6
     - 0
     - +8.1
     - none
     - 0
     - 3,890
     -
   * - s16
     - final
     - +6.5
     - 0
     - +8.2
     - none
     - 0
     - 3,849
     - slice_scan_order.rst
   * - s17
     - sign-off, partial
     - +16.8
     - 0
     - +9.7
     - none
     - 0
     - 3,852
     - utilization 71.9%, slice_utilization.rst
   * - s18
     - final
     - +10.2
     - 0
     - +12.0
     - none
     - 0
     - 3,828
     - core 48.38 x 252.72 um, utilization 65.8%, slice_utilization.rst

   * - s19
     - final
     - -6.8
     - -31.6
     - +9.0
     - none
     - 0
     - 3,820
     - SRAM taps on ungated buffers only, slice_sram_tap.rst
   * - s20
     - sign-off
     - +8.5
     - 0
     - +12.0
     - none
     - 0
     - 3,825
     - SRAM taps aimed 10 ps ahead, slice_sram_tap.rst; SIGNOFF PASS
   * - s21
     - final
     - +10.2 to +27.7
     - 0
     - +12.0
     - none
     - 0
     - 3,741 to 3,795
     - s20's placement, SRAMs on own clock buffers and branches moved to
       their median: skew 47.0 to 49.5 ps, clock_sram_buffer.rst
   * - s22
     - final
     - +36.1
     - 0
     - +12.1
     - none
     - 0
     - 3,774
     - s20's placement, SRAMs on own clock buffers alone: skew 42.8 ps,
       clock_sram_buffer.rst
   * - s23
     - sign-off
     - +36.1 (flow), +50.2 (sign-off)
     - 0
     - +12.1 (flow), +11.0 (sign-off)
     - none
     - 0
     - 3,774
     - the committed scripts, rebuilt from synthesis: skew 42.9 ps at SS,
       32.6 ps at FF; SIGNOFF PASS
   * - s24
     - sign-off
     - +36.1 (flow), +50.2 (sign-off)
     - 0
     - +12.1 (flow), +11.0 (sign-off)
     - none
     - 0
     - 3,774
     - ``make signoff`` from a clean clone, GDS merged by KLayout: the same
       DEF as s23, SIGNOFF PASS, fbc_slice.signoff.txt, gds_merge.rst
   * - s25
     - sign-off
     - +36.1 (flow), +50.2 (sign-off)
     - 0
     - +12.1 (flow), +11.0 (sign-off)
     - none
     - 0
     - 3,774
     - the same DEF as s24, signed off with the outline goal of at most
       12,900 um² in the limits: die 12,883 um², SIGNOFF PASS
   * - s26
     - sign-off
     - +36.1 (flow), +50.2 (sign-off)
     - 0
     - +12.1 (flow), +11.0 (sign-off)
     - none
     - 0
     - 3,774
     - release 1.0, ``make signoff`` from a clean clone of 6682e7b: the
       same DEF as s24, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s27
     - sign-off
     - +36.1 (flow), +50.2 (sign-off)
     - 0
     - +12.1 (flow), +11.0 (sign-off)
     - none
     - 0
     - 3,774
     - release 1.1, ``make signoff`` from a clean clone of ba7c11e: the
       same DEF as s26, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s28
     - final
     - +46.6 (flow)
     - 0
     - +13.7 (flow)
     - none
     - 0
     - 3,598
     - SRAMs in two columns, one a bank, core 96.768 x 126.36 um at the
       old growth allowance: 63.9% used, floorplan_1_2.rst
   * - s29
     - final
     - +51.6 (flow), +61.3 (sign-off)
     - 0
     - +13.5 (flow), +13.0 (sign-off)
     - none
     - 0
     - 3,621
     - s28 with the allowance of 10.7% that it measured: die 95.85 x
       128.52 um (12,319 um²), 66.2% used, decap in the rows, every
       sign-off check passed but the record, floorplan_1_2.rst
   * - s30
     - sign-off
     - +51.6 (flow), +61.3 (sign-off)
     - 0
     - +13.5 (flow), +13.0 (sign-off)
     - none
     - 0
     - 3,621
     - first release run, clean clone of 96d830e: the same DEF as s29,
       SIGNOFF PASS (the top of that run failed its static drop, t37)
   * - s31
     - sign-off
     - +51.6 (flow), +61.3 (sign-off)
     - 0
     - +13.5 (flow), +13.0 (sign-off)
     - none
     - 0
     - 3,621
     - release 1.2, ``make signoff`` from a clean clone of e9f8b3c: the
       same DEF as s29, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s32
     - sign-off
     - +51.6 (flow), +61.3 (sign-off)
     - 0
     - +13.5 (flow), +13.0 (sign-off)
     - none
     - 0
     - 3,621
     - first ``make signoff`` of release 1.3, from a clean clone of
       91c42c4: the same DEF as s31, SIGNOFF PASS
   * - s33
     - sign-off
     - +51.6 (flow), +61.3 (sign-off)
     - 0
     - +13.5 (flow), +13.0 (sign-off)
     - none
     - 0
     - 3,621
     - release 1.3, ``make signoff`` from a clean clone of a2a4d86: the
       same DEF as s31, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s34
     - final
     - +32.1
     - 0
     - +12.9
     - none
     - 0
     - 3,723 with 83 of spares
     - first slice with spares: 50 clusters, 2.23%, farthest cell 15.3 um,
       a margin round each cluster, spares_1_4.rst
   * - s35
     - final
     - +51.7
     - 0
     - +13.9
     - none
     - 0
     - 3,708 with 83 of spares
     - no margin round a cluster, five rows in a narrow fence; its top
       stopped in the spare stage, spares_1_4.rst
   * - s36
     - sign-off (slack, clocks, electrical, constrained, LVS)
     - +43.5 (flow), +53.9 (sign-off)
     - 0
     - +12.9 (flow), +12.5 (sign-off)
     - none
     - 0
     - 3,681 with 73 of spares
     - cells over a macro left out of the spread: 44 clusters, 1.99%,
       farthest cell 16.1 um, spares_1_4.rst
   * - s37
     - sign-off
     - +43.5 (flow), +53.9 (sign-off)
     - 0
     - +12.9 (flow), +12.5 (sign-off)
     - none
     - 0
     - 3,681 with 73 of spares
     - release 1.4, ``make signoff`` from a clean clone of 8a70280: the
       same DEF as s36, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s38
     - sign-off
     - +43.5 (flow), +53.9 (sign-off)
     - 0
     - +12.9 (flow), +12.5 (sign-off)
     - none
     - 0
     - 3,681 with 73 of spares
     - release 1.4.1, ``make signoff`` from a clean clone of f1f47fe: the
       same DEF as s37, SIGNOFF PASS, fbc_slice.signoff.txt
   * - s39
     - sign-off
     - +43.5 (flow), +53.9 (sign-off)
     - 0
     - +12.9 (flow), +12.5 (sign-off)
     - none
     - 0 in the check of the final layout
     - 3,681 with 73 of spares
     - release 1.5, ``make signoff`` from a clean clone of 524d93d: the
       same DEF as s37, SIGNOFF PASS, fbc_slice.signoff.txt,
       release_1_5.rst

The figures of runs s1 to s17 come from the narrow core of 44.77 um. Run
s24 is the slice that the top uses, and fbc_slice.signoff.txt holds its
sign-off report.

Top (``mattagami_fbc``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - t6
     - clock tree
     - +4.1
     - 0
     - +7.1
     -
     -
     - 64,724 with macros
     - 13,169 hold buffers, top_clock_and_hold.rst
   * - t10
     - global route
     - -473.1
     -
     - +4.0
     - 9,817 edges
     -
     -
     - stopped, top_clock_and_hold.rst
   * - t13
     - final, sign-off partial
     - +53.9
     - 0
     - -0.7
     - none
     - 0
     -
     - port skew 56.5 ps, 16,162 hold cells, top_clock_and_hold.rst
   * - t4
     - final, sign-off
     - +37.7 (flow)
     - 0
     - +10.5 (flow)
     - none
     - 0
     - 9,758 cells only
     - port skew 27.4 ps, 3.2% hold cells, mattagami_fbc.signoff.txt

   * - t14
     - clock tree
     -
     -
     -
     -
     -
     -
     - t4's power grid, SRAMs on own clock buffers and branches moved to
       their median: stopped, the moves did not converge, clock_sram_buffer.rst
   * - t15
     - final
     - +48.9 (flow)
     - 0
     - +4.9 (flow)
     - none
     - 0
     - 67,678 with macros
     - t4's power grid with s20's views, SRAMs on own clock buffers: spine
       skew 50.4 ps, clock_sram_buffer.rst
   * - t16
     - final, sign-off
     - +7.7 (flow)
     - 0
     - +4.9 (flow)
     - none
     - 0
     - 67,812 with macros
     - the committed scripts on slice s23: SIGNOFF PASS (setup +4.9 ps,
       hold +4.4 ps), spine skew 74.4 ps at SS, flat timing met in both
       modes
   * - t17
     - final
     - +3.3 (flow)
     - 0
     - +8.1 (flow)
     - none
     - 0
     - 67,818 with macros
     - t16's placement, quadrant leaves aligned on all their registers:
       spine skew 60.8 ps, not taken, clock_sram_buffer.rst
   * - t18
     - final
     - +11.9 (flow)
     - 0
     - +9.7 (flow)
     - none
     - 0
     - 67,797 with macros
     - as t17 with the quadrant trees built to 20 ps: spine skew 70.9 ps,
       not taken, clock_sram_buffer.rst
   * - t19
     - clock ECO
     - +2.9 (flow)
     - 0
     - +3.8 (flow)
     - none
     - 0
     - 67,828 with macros
     - t16's routed top, branches moved on extracted parasitics: spine skew
       70.0 ps, not taken, clock_sram_buffer.rst
   * - t20
     - clock ECO
     - +7.5 (flow)
     - 0
     - +4.9 (flow)
     - none
     - 0
     - 67,813 with macros
     - as t19, one move at a time, each routed and judged: spine skew
       62.3 ps at best, not taken, clock_sram_buffer.rst
   * - t21
     - clock ECO, sign-off
     - +7.7 (flow), +5.2 (sign-off)
     - 0
     - +4.9 (flow), +4.4 (sign-off)
     - none
     - 0
     - 67,815 with macros
     - t16 with the clock ECO stage: late branches to SLVT, early ones
       delayed; spine skew 54.9 ps at SS, SIGNOFF PASS
   * - t22
     - final
     - +26.0 (flow), +20.5 (sign-off timing)
     - 0
     - +6.5 (flow), +3.1 (sign-off timing)
     - none
     - 0
     - not kept
     - register file holding transfers during its reset: spine skew
       66.7 ps at SS, one lone late register, clock_lone_register.rst
   * - t23
     - final
     - +26.0 (flow), +18.9 (sign-off timing)
     - 0
     - +6.5 (flow), +3.8 (sign-off timing)
     - none
     - 0
     - 67,641 with macros
     - clock ECO moves the lone register to a nearby leaf: spine skew
       52.5 ps at SS, clock_lone_register.rst
   * - t24
     - sign-off
     - +26.0 (flow), +18.9 (sign-off)
     - 0
     - +6.5 (flow), +3.8 (sign-off)
     - none
     - 0
     - 67,641 with macros
     - ``make signoff`` from a clean clone: the same DEF as t23, SIGNOFF
       PASS, flat timing and own checks met, mattagami_fbc.signoff.txt,
       release_checks.txt
   * - t25
     - final, sign-off slack
     - +6.3 (flow), +12.8 (sign-off slack)
     - 0
     - +5.1 (flow), +4.5 (sign-off slack)
     - none
     - 0
     - 67,881 with macros
     - scan ports widened to 30, the spine's registers in 14 chains of at
       most 1,048 flops, top_scan_split.rst
   * - t26
     - sign-off
     - +75.0 (flow), +65.8 (sign-off)
     - 0
     - +7.5 (flow), +9.2 (sign-off)
     - none
     - 0
     - 67,643 with macros
     - ``HREADYOUT`` high in reset, the 30 chains of t25, and pixel and
       scan inputs repaired with 10 ps more hold margin: every sign-off
       check passed but ``levels`` and ``record``, top_input_hold.rst
   * - t27
     - sign-off
     - +75.0 (flow), +65.8 (sign-off)
     - 0
     - +7.5 (flow), +9.2 (sign-off)
     - none
     - 0
     - 67,643 with macros
     - release 1.0, ``make signoff`` from a clean clone of 6682e7b: the
       same DEF as t26, SIGNOFF PASS, flat timing and own checks met,
       mattagami_fbc.signoff.txt, release_checks.txt
   * - t28
     - global route
     - -337.8
     - -11,749
     - +4.4
     - 12,457
     -
     - 67,944 with macros
     - one SRAM column facing a single strip, die 88,965 um²: the strip's
       read wires crowd it and hold repair overflows, top_floorplan.rst
   * - t29
     - final
     - +9.3
     - 0
     - +9.2
     - none
     - 1
     - 67,852 with macros
     - SRAMs face alternate sides, die 94,728 um²: M6 spacing fault at a
       slice edge, trunk buffered over the SRAMs, top_floorplan.rst
   * - t30
     - global route
     - +3.7
     - 0
     - +9.3
     - none
     -
     - 67,524 with macros
     - t29 without the stream fences: 25 crowded gcells in place of 592,
       top_floorplan.rst
   * - t31
     - final
     - +27.6 (flow), +25.7 (sign-off)
     - 0
     - +9.7 (flow), +9.0 (sign-off)
     - none
     - 0
     - 67,668 with macros
     - south band of 16.2 um, trunk beside the column, die 95,207 um²,
       spine 40.6% used; sign-off's layout and timing checks pass,
       top_floorplan.rst
   * - t32
     - final
     - +34.5 (flow), +32.2 (sign-off)
     - 0
     - +9.0 at FF, +4.2 at SS (sign-off)
     - none
     - 0
     - 67,677 with macros
     - t31 with the clock trunk kept from the router's repair: insertion
       493.8 ps, spine skew 51.5 ps at SS, top_floorplan.rst
   * - t33
     - sign-off
     - +34.5 (flow), +32.2 (sign-off)
     - 0
     - +10.0 at FF (flow), +9.0 at FF and +4.2 at SS (sign-off)
     - none
     - 0
     - 67,677 with macros
     - release 1.1, ``make signoff`` from a clean clone of ba7c11e: the
       same DEF as t32, die 95,207 um², SIGNOFF PASS, flat timing and own
       checks met, mattagami_fbc.signoff.txt, release_checks.txt,
       release_1_1.rst
   * - t34
     - global route
     - +81.0
     - 0
     - +10.0
     - none, 539 edges over the adjusted capacity
     -
     - 64,377 with macros
     - spine sized from its contents, burst buffers in two columns of two,
       register file fenced under the south-east slice, die 84,628 um²:
       congestion at the fence's east end, floorplan_1_2.rst
   * - t35
     - global route
     - +101.6
     - 0
     - +10.2
     - none, 480 edges over the adjusted capacity
     -
     - 64,441 with macros
     - t34 with the AHB pins over the fence: the register file's unnamed
       gates still packed against its edge, floorplan_1_2.rst
   * - t36
     - final
     - +91.3 (flow)
     - 0
     - +7.7 at FF, +4.0 at SS (flow)
     - none
     - 0
     - 64,512 with macros
     - t35 with the register file's unnamed gates in its fence: 4 edges
       over the adjusted capacity, spine 50.5% used, aspect 1.05,
       floorplan_1_2.rst
   * - t37
     - sign-off
     - +91.3 (flow)
     - 0
     - +7.7 at FF, +4.0 at SS (flow)
     - none
     - 0
     - 64,512 with macros
     - first release run, clean clone of 96d830e: the same DEF as t36,
       every check passed but the static drop, 1.51% against 1.5%,
       floorplan_1_2.rst
   * - t38 to t45
     - final
     - +35.9 to +82.7 (flow)
     - 0
     - +3.1 to +10.0 (flow)
     - none
     - 0
     -
     - denser M7 risers or M8 and M9 straps in the grid, and smaller hold
       margins: drop 0.81 to 1.21%, but every routed trial had 7.03 to
       7.34% hold buffers at the top level, floorplan_1_2.rst
   * - t46
     - final
     - +91.5 (flow)
     - 0
     - +7.8 at FF, +3.7 at SS (flow)
     - none
     - 0
     - 64,512 with macros
     - t36 with M8 and M9 straps added after routing: drop 1.19%, hold
       buffers 6.98%, sign-off's grid, routing, DRC and LVS checks passed,
       floorplan_1_2.rst
   * - t47
     - sign-off
     - +91.5 (flow), +101.0 (sign-off)
     - 0
     - +7.8 at FF (flow), +5.8 at FF and +0.5 at SS (sign-off)
     - none
     - 0
     - 64,512 with macros
     - release 1.2, ``make signoff`` from a clean clone of e9f8b3c: the
       same DEF as t46, die 84,628 um², drop 1.19%, SIGNOFF PASS, flat
       timing and own checks met, mattagami_fbc.signoff.txt,
       release_checks.txt, release_1_2.rst
   * - t48
     - sign-off
     - +72.0 (flow), +76.4 (sign-off)
     - 0
     - +6.6 at FF and +19.8 at SS (sign-off)
     - none
     - 0
     - 64,512 with macros
     - t47 with the ECO stage's M8 and M9 straps laid in the grid stage:
       placement moved, hold buffers 7.02%, hold_1_3.rst
   * - t49
     - sign-off
     - +39.0 (flow), +55.6 (sign-off)
     - 0
     - +4.3 at FF and +0.9 at SS (sign-off)
     - none
     - 0
     - 64,227 with macros
     - hold repaired only where it misses, final margin 8 ps; the frame
       control's leaf left as in t47 by a name mismatch: hold buffers
       4.30%, hold_1_3.rst
   * - t50
     - sign-off
     - +48.6 (flow), +59.9 (sign-off)
     - 0
     - +4.2 at FF and +6.7 at SS (sign-off)
     - none
     - 0
     - 64,318 with macros
     - t49 on the grid of t48: hold buffers 4.79%, hold_1_3.rst
   * - t51
     - sign-off
     - +25.5 (flow), +38.3 (sign-off)
     - 0
     - +4.8 at FF and +16.2 at SS (sign-off)
     - none
     - 0
     - 64,187 with macros
     - t49 with each stream's registers on its slice's leaf: hold buffers
       3.97%, hold_1_3.rst
   * - t52
     - sign-off
     - +25.5 (flow), +38.3 (sign-off)
     - 0
     - +6.3 at FF and +16.2 at SS (sign-off)
     - none
     - 0
     - 64,192 with macros
     - t51 with the clock ECO's margin at 10 ps: hold buffers 4.03%, flat
       hold +9.9 at FF and +15.9 at SS, drop 1.19%, hold_1_3.rst
   * - t53
     - sign-off
     - +25.5 (flow), +38.3 (sign-off)
     - 0
     - +9.9 at FF (flow), +6.3 at FF and +16.2 at SS (sign-off)
     - none
     - 0
     - 64,192 with macros
     - first ``make signoff`` of release 1.3, from a clean clone of
       91c42c4: the same DEF as t52, drop 1.19%, SIGNOFF PASS, flat timing
       and own checks met; followed by t54 for the setup margin
   * - t54
     - sign-off
     - +80.3 (flow), +87.9 (sign-off)
     - 0
     - +9.7 at FF (flow), +4.9 at FF and +16.0 at SS (sign-off)
     - none
     - 0
     - 64,378 with macros
     - t52 with setup repaired to 50 ps on the global routes: hold buffers
       4.11%, hold at FF under 5 ps, hold_1_3.rst
   * - t55
     - sign-off
     - +80.3 (flow), +89.0 (sign-off)
     - 0
     - +12.0 at FF (flow), +6.5 at FF and +23.0 at SS (sign-off)
     - none
     - 0
     - 64,393 with macros
     - t54 with the clock ECO's margin at 12 ps: hold buffers 4.27%, spine
       skew 54.8 ps, hold_1_3.rst
   * - t56
     - sign-off
     - +80.3 (flow), +89.0 (sign-off)
     - 0
     - +12.0 at FF (flow), +6.5 at FF and +23.0 at SS (sign-off)
     - none
     - 0
     - 64,393 with macros
     - release 1.3, ``make signoff`` from a clean clone of a2a4d86: the
       same DEF as t55, drop 1.19%, SIGNOFF PASS, flat timing and own
       checks met, mattagami_fbc.signoff.txt, release_checks.txt,
       release_1_3.rst
   * - t57
     - sign-off (slack)
     - +46.3 (flow), +55.9 (sign-off)
     - 0
     - +11.6 at FF (flow), +7.8 at FF and +13.4 at SS (sign-off)
     - none
     - 0
     - 64,526 with macros
     - t56 with 121 spare clusters on s36: 56 cells over 20 um from one,
       the farthest 75.5 um, floorplan check failed, spares_1_4.rst
   * - t58
     - sign-off (slack)
     - +41.8 (flow), +48.8 (sign-off)
     - 0
     - +11.2 at FF (flow), +8.7 at FF and +15.3 at SS (sign-off)
     - none
     - 0
     - 64,543 with macros
     - clusters added after port buffering: 127, farthest cell
       19.9 um, spares_1_4.rst
   * - t59
     - sign-off (slack)
     - +26.6 (flow), +34.7 (sign-off)
     - 0
     - +11.5 at FF (flow), +8.5 at FF and +23.3 at SS (sign-off)
     - none
     - 0
     - 64,552 with macros
     - clusters added after the tree's repairs too: 130, 2.43%, farthest
       cell 15.7 um; an SRAM address bit limits setup, spares_1_4.rst
   * - t60
     - sign-off (slack)
     - +37.4 (flow), +45.2 (sign-off)
     - 0
     - +11.5 at FF (flow), +8.5 at FF and +22.5 at SS (sign-off)
     - none
     - 0
     - 64,552 with macros
     - t59 with the routed repair's setup margin at 30 ps, spares_1_4.rst
   * - t61
     - sign-off (slack)
     - +60.4 (flow), +67.8 (sign-off)
     - 0
     - +11.6 at FF (flow), +8.1 at FF and +23.0 at SS (sign-off)
     - none
     - 0
     - 64,557 with macros
     - t59 with that margin at 60 ps, spares_1_4.rst
   * - t62
     - sign-off
     - +60.4 (flow), +67.8 (sign-off)
     - 0
     - +11.6 at FF (flow), +8.1 at FF and +23.0 at SS (sign-off)
     - none
     - 0
     - 64,557 with macros
     - release 1.4, ``make signoff`` from a clean clone of 8a70280: the
       same DEF as t61, drop 1.19%, SIGNOFF PASS, flat timing and own
       checks met, fingerprints matched, mattagami_fbc.signoff.txt,
       release_checks.txt, release_1_4.rst
   * - t63
     - sign-off
     - +60.4 (flow), +67.8 (sign-off)
     - 0
     - +11.6 at FF (flow), +8.1 at FF and +23.0 at SS (sign-off)
     - none
     - 0
     - 64,557 with macros
     - release 1.4 rebuilt in the run of release 1.4.1 from a clean clone
       of f1f47fe: the same DEF as t62, SIGNOFF PASS, fingerprints with GDS
       layers matched; the start of run e8
   * - t64
     - place
     -
     -
     -
     -
     -
     -
     - the new register file: stopped, no room for spare cluster 116
       within 20 um of (199.2, 196.7); the port lanes' unnamed gates lay
       outside their fences, release_1_5.rst
   * - t65
     - finish, sign-off (19 checks)
     - +109.8 (flow), +96.9 (sign-off)
     - 0
     - +11.4 at FF (flow), +6.1 at FF and +17.5 at SS (sign-off)
     - none
     - 0 in the check of the final layout
     - 64,359 with macros
     - t64 with each lane's unnamed gates in its fence, 129 clusters; the
       partial sign-off passed every check that it ran, release_1_5.rst
   * - t66
     - sign-off
     - +109.8 (flow), +96.9 (sign-off)
     - 0
     - +11.4 at FF (flow), +6.1 at FF and +17.5 at SS (sign-off)
     - none
     - 0 in the check of the final layout
     - 64,359 with macros
     - release 1.5, ``make signoff`` from a clean clone of 524d93d: the
       same DEF as t65, drop 1.19%, SIGNOFF PASS, flat timing and own
       checks met, fingerprints matched, mattagami_fbc.signoff.txt,
       release_checks.txt, release_1_5.rst

Runs s39 and t66 are release 1.5, the runs that the sign-off reports in
fbc_slice.signoff.txt and mattagami_fbc.signoff.txt were made on. They were
built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 524d93d in 120 minutes, at four threads, beside a CI run. release_checks.txt holds
the flat timing and own check lines of that run. ``make handoff``,
``make handoff-record`` and ``make pictures`` ran on the build of run t65,
whose DEFs, SPEF and slice views are byte-identical to t66's, and wrote
handoff_checks.txt, the two clock reports and the pictures.
release_1_5.rst records the release's causes and trials (t64, t65) and
compares it with release 1.4.1. Area from run t65 on is sign-off's cell
and macro area. The DRC column from runs s39 and t65 on counts the
router's check of the final layout, after every repair and the fill;
earlier rows count the detailed route's markers. The pictures
fbc_slice.png, mattagami_fbc.png and their large forms show the final
layouts of s39 and t65, which t66 repeats.

Runs s37 and t62 are release 1.4, built the same way from commit 8a70280
in 68 minutes. Their sign-off excerpts, release checks, hand-off checks,
clock reports and pictures were replaced by those of later releases and
stay in the history of runs/. release_1_4.rst compares release 1.4 with
release 1.3 (runs s33 and t56, built the same way from commit a2a4d86),
release_1_3.rst compares 1.3 with 1.2, release_1_2.rst 1.2 with 1.1 and
release_1_1.rst 1.1 with 1.0. spares_1_4.rst records the trials of the
spares, s34 to s36 and t57 to t61.

worst_paths.rst names the worst setup and hold paths at SS and FF of the
slice, the top and flat timing in release 1.4, with what limits each and
what would be tried next. It was not made again for release 1.5. worst_paths.txt holds their path tables, written
by ``make worst-paths`` from the sign-off reports and the flat timing
report.

Metal-only change of release 1.4.1 (``mattagami_fbc_eco``)
----------------------------------------------------------

Each trial started from a clean rebuild of release 1.4 at four threads that
matched both fingerprints, and ran the edit, the scratch route, the splice
and the finish stage. eco_1_4_1.rst gives the causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Checked by
     - Router markers on the changed nets
     - Places within a clock rule's spacing
     - Frozen goals
     - Record
   * - e1
     - finish stage
     - 0
     - 3
     - not run
     - tie-high cells on the ORs' spare inputs, routes on M2 to M4
   * - e2
     - route stage
     - 33,155 (all markers)
     - not reached
     - not run
     - obstructions round the clock wires; stopped
   * - e3
     - route stage
     - 4,630 (all markers)
     - not reached
     - not run
     - clock wires left as ordinary wires, routed again; stopped
   * - e4
     - finish stage, sign-off (frozen, goals)
     - 0
     - 1
     - 2 cells added (the tie-high cells), 33 nets rerouted
     - changed nets under the clock rule
   * - e5
     - finish stage, sign-off (frozen, goals)
     - 0
     - 1
     - met, 31 nets rerouted
     - no tie-high cell
   * - e6
     - finish stage
     - 0
     - 4
     - not run
     - routes on M2 and M3
   * - e7
     - finish stage, own checks, sign-off
     - 0
     - 0
     - met, 31 nets rerouted
     - held clock wires widened by the rule's extra spacing; whole
       sign-off passed every check but levels and record, which need the
       release run
   * - e8
     - sign-off
     - 0
     - 0
     - met, 31 nets rerouted, no cell added, removed, moved or resized
     - release 1.4.1, ``make signoff`` from a clean clone of f1f47fe on
       the rebuilt start t63: the same DEF as e7, SIGNOFF PASS, flat timing
       and own checks met, mattagami_fbc_eco.signoff.txt

Runs s38, t63 and e8 are release 1.4.1. One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit f1f47fe built release
1.4 again (s38 and t63, the same DEFs as s37 and t62, both fingerprints
matched with their GDS layers), signed off both levels, and then built the
change of release 1.4.1 on t63 and signed it off in its own configuration
(e8), in 100 minutes at four threads. mattagami_fbc_eco.signoff.txt holds
the change's sign-off report; the other excerpts of that run were replaced
by release 1.5's. release_1_4_1.rst compares release 1.4.1 with release
1.4. mattagami_fbc.eco.png, drawn by ``make pictures`` at commit 1277b2a, shows the change's corner of the register file.
