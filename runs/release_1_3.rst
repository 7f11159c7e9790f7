Release 1.3 against release 1.2 (runs s33 and t56 against s31 and t47)
======================================================================

Both releases were built by ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone: release 1.2 from commit e9f8b3c (slice run s31, top run t47),
release 1.3 from commit a2a4d86 (slice run s33, top run t56), which took
79 minutes. Both give SIGNOFF PASS at both
levels, with flat timing and every own check passing. The logic, the slice,
the outlines and the power grid are the same in both. Release 1.3 changes
the top's clock tree and its timing repair (runs/hold_1_3.rst). Slice run
s33 has the same DEF as s31, and top run t56 the same DEF as t55. The
figures come from the two runs' sign-off reports, their flat timing and own
checks (runs/release_checks.txt), ``make handoff`` (runs/handoff_checks.txt,
``runs/*.clock.txt``) and the reports ``make hold-groups``, ``make hold-paths``
and ``make power-split`` on each release's build.

Hold buffers of the top
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2
     - 1.3
   * - pixel inputs, stream 0
     - 831 (60.7 um²)
     - 483 (42.2 um²)
   * - pixel inputs, stream 1
     - 911 (69.2 um²)
     - 498 (46.8 um²)
   * - pixel inputs, stream 2
     - 1,112 (77.5 um²)
     - 705 (55.5 um²)
   * - pixel inputs, stream 3
     - 959 (69.0 um²)
     - 518 (39.4 um²)
   * - into the frame control
     - 1,128 (77.3 um²)
     - 478 (29.6 um²)
   * - burst-buffer SRAM inputs
     - 1,616 (125.4 um²)
     - 1,252 (98.5 um²)
   * - scan links
     - 858 (54.3 um²)
     - 584 (38.4 um²)
   * - AXI and AHB inputs
     - 113 (6.7 um²)
     - 64 (3.8 um²)
   * - other
     - 1,304 (77.9 um²)
     - 298 (19.0 um²)
   * - all, share of the top level's cell area
     - 8,832 (618.0 um²), 6.98%
     - 4,880 (373.2 um²), 4.27%

The pixel inputs take 2.10% of the top level's cell area in 1.3 (3.12% in
1.2). Over all levels the share is 3.95% (4.98%), and the slice's is
3.75% in both.

Timing
------

In ps, in mission mode. Scan shift gives the same hold figures at the top
and in flat timing, and more setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - slice setup at SS / FF, sign-off
     - +61.3 / +152.6
     - +61.3 / +152.6
   * - slice hold at SS / FF, sign-off
     - +32.5 / +13.0
     - +32.5 / +13.0
   * - top setup at SS / FF, sign-off
     - +101.0 / +250.7
     - +89.0 / +264.4
   * - top hold at SS / FF, sign-off, both modes
     - +0.5 / +5.8
     - +23.0 / +6.5
   * - flat setup at SS / FF
     - +51.6 / +285.2
     - +51.6 / +285.2
   * - flat hold at SS / FF, both modes
     - +3.7 / +7.8
     - +22.4 / +12.0
   * - slice views against flat timing, setup / hold
     - -1.0 / +0.5
     - -1.0 / +0.4

.. list-table:: Pixel inputs and ready outputs, worst setup slack at SS (``make hold-paths``)
   :header-rows: 1

   * - Stream
     - Pixel inputs, 1.2
     - Pixel inputs, 1.3
     - ``tready``, 1.2
     - ``tready``, 1.3
   * - 0
     - +112.9
     - +113.9
     - +163.0
     - +146.4
   * - 1
     - +118.3
     - +138.1
     - +176.9
     - +155.1
   * - 2
     - +121.6
     - +126.5
     - +165.1
     - +164.7
   * - 3
     - +108.3
     - +133.4
     - +169.6
     - +137.6

The worst paths of 1.3 are in runs/worst_paths.rst. The thin hold at SS of
1.2, the frame control of stream 0 into ``u_port0``, has +27.0 ps at SS and
+20.8 ps at FF in 1.3 (``make hold-paths``): both ends now hang on
``clock_leaf0``. Setup at SS is 12.0 ps less at the top, where the worst
path is now an AXI input, and unchanged in flat timing, whose worst path
lies inside a slice. Without the setup repair to 50 ps on the global routes
the top kept +38.3 ps (run t52).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - 1.2
     - 1.3
   * - slice clock pins from ``core_clk`` at SS (u_slice0 to u_slice3)
     - 165.8, 168.0, 166.5, 182.1
     - 167.5, 184.1, 170.0, 184.0
   * - trunk share, 650 less the slice's SS latency
     - 455.1
     - 455.1
   * - insertion delay at SS, most
     - 388.3
     - 388.7
   * - insertion delay inside a slice at SS, most
     - 203.6
     - 203.6
   * - spine registers at SS, mean; at FF, mean
     - 359.0; 232.2
     - 360.5; 233.7
   * - spine skew at SS / FF
     - 51.1 / 37.5
     - 54.8 / 40.9
   * - slice skew at SS / FF
     - 37.2 / 23.8
     - 37.2 / 23.8
   * - spine to slice port registers at SS / FF, most
     - 45.4 / 34.4
     - 33.2 / 29.5
   * - ``core_clk`` in the top's slow view, early / late
     - 289.2 / 354.3
     - 292.1 / 358.3
   * - ``hclk`` in the top's slow view, early / late
     - 85.4 / 97.7
     - 87.9 / 99.4

The clock tree stage now delays the leaves of ``u_slice1`` and
``u_slice3`` by one buffer each to match the port registers' mean arrival,
where 1.2 delayed that of ``u_slice3`` alone, since the stream registers
that moved to other leaves changed each leaf's mean.

Cells, wires, power and drop
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - top level cells, cell area (um²)
     - 56,108, 8,856.1
     - 53,435, 8,737.1
   * - SLVT, top level / all levels
     - 4.1% / 10.5%
     - 8.1% / 11.9%
   * - spine utilization (own check)
     - 50.5%
     - 50.0%
   * - decap, top level (um²)
     - 13,725.8
     - 13,847.8
   * - top wire length (um)
     - 487,229
     - 480,130
   * - power, top with slices (mW)
     - 189.09
     - 189.18
   * - static drop VDD / VSS, slice and top
     - 0.42% and 1.19% / 1.16%
     - 0.42% and 1.19% / 1.16%

.. list-table:: Power by kind at the top, sign-off's total and instance table (``make power-split``)
   :header-rows: 1

   * - Line (mW)
     - 1.2
     - 1.3
   * - clock network
     - 6.971
     - 6.994
   * - sequential
     - 11.934
     - 11.950
   * - combinational
     - 8.785
     - 8.834
   * - hold buffers, part of combinational (estimate)
     - 0.768
     - 0.426
   * - burst-buffer SRAMs, Liberty and estimate
     - 24.694
     - 24.696
   * - slices, each slice's own run
     - 136.705
     - 136.705
   * - total
     - 189.089
     - 189.178

The setup repair to 50 ps on the global routes swapped cells to SLVT and
up in size, so the top's cell area is 119 um² under 1.2's and 201 um²
over that of run t52, and the combinational power is back at 1.2's level
while the hold buffers draw half of theirs. The hold-buffer line sums the buffers' own rows of sign-off's instance
table on the workload's activity, and leaves out the load that they add to
the nets that drive them, so it is an estimate.
