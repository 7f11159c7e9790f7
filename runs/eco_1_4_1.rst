Metal-only change of release 1.4.1
==================================

Release 1.4.1 adds the read-only word ``ID`` (0x4642_0101 at 0x28) to
release 1.4's top as a metal-only change on its spare cells. The
specification of release 1.4.1 (commit 1277b2a), section *Metal-only
change of release 1.4.1*, derives the select, the gate count and the
choice of spares. This record gives the
mapping, the nets and layers that changed, the slack of the touched paths,
and every trial, failed ones included. Trials e1 to e7 started from a clean
rebuild of release 1.4 at four threads, whose DEFs equal those of release
run t62 and s37 and whose fingerprints, cells and GDS layers, match
``eco/*.base.txt``. Run e8 is the change in the release run of 1.4.1
(``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
f1f47fe, on the rebuilt release 1.4 of runs s38 and t63). Its DEF equals
that of trial e7.

Mapping
-------

``eco/id_register.map.csv`` holds one row a pin. In short:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Inputs (nets joined)
     - Output net
   * - ``select_54``
     - ``spare_108_nand2_0``
     - ``_012553_``, ``_012552_`` (``data_addr[5]``, ``[4]``, inverted)
     - ``eco_id_n54``
   * - ``select_20``
     - ``spare_108_nand2_1``
     - ``_012550_``, ``_012548_`` (``data_addr[2]``, ``[0]``, inverted)
     - ``eco_id_n20``
   * - ``select_31``
     - ``spare_108_or2``
     - ``_012551_``, ``_012549_`` (``data_addr[3]``, ``[1]``, inverted)
     - ``eco_id_n31``
   * - ``select_zeros``
     - ``spare_108_nor2_0``
     - ``eco_id_n54``, ``eco_id_n20``
     - ``eco_id_zeros``
   * - ``select_ones``
     - ``spare_108_nor2_1``
     - ``eco_id_n31``, ``_012762_`` (``data_read``, inverted)
     - ``eco_id_ones``
   * - ``select``
     - ``spare_107_and2``
     - ``eco_id_zeros``, ``eco_id_ones``
     - ``eco_id_select``
   * - ``or_30``
     - ``spare_107_or2``
     - ``net5306``, select
     - ``eco_id_hrdata_30``, to ``output5306``
   * - ``or_25``
     - ``spare_107_ao21``
     - A1 and A2 on ``net5300``, B on select
     - ``eco_id_hrdata_25``, to ``output5300``
   * - ``or_22``
     - ``spare_107_ao32``
     - A1 to A3 on ``net5297``, B1 and B2 on select
     - ``eco_id_hrdata_22``, to ``output5297``
   * - ``or_17``
     - ``spare_107_nor2_0``, ``spare_107_inv_0``
     - ``net5291``, select
     - ``eco_id_hrdata_17_n``, then ``eco_id_hrdata_17`` to ``output5291``
   * - ``or_26``
     - ``spare_006_or2``
     - ``net5301``, select
     - ``eco_id_hrdata_26``, to ``output5301``
   * - ``or_8``
     - ``spare_006_ao21``
     - A1 and A2 on ``net5313``, B on select
     - ``eco_id_hrdata_8``, to ``output5313``
   * - ``or_0``
     - ``spare_006_ao32``
     - A1 to A3 on ``net5283``, B1 and B2 on select
     - ``eco_id_hrdata_0``, to ``output5283``

Every other pin of the three clusters stays on its tie-low net
(``spare_006_low``, ``spare_107_low``, ``spare_108_low``), and every other
output stays open. The longest connection of a used spare spans 11.9 um
between cell centres, from ``spare_107_ao32`` to ``spare_006_or2`` on the
select net.

Nets rerouted
-------------

The edit removes the wires of 31 nets and the scratch route routes them
again. They are the 28 nets of the map and the three tie-low nets that the
used pins leave:

- ``_012548_`` to ``_012553_`` and ``_012762_``, the complements of
  ``data_addr`` and ``data_read``, which gain a pin each
- ``eco_id_n54``, ``eco_id_n20``, ``eco_id_n31``, ``eco_id_zeros``,
  ``eco_id_ones`` and ``eco_id_select``
- ``net5283``, ``net5291``, ``net5297``, ``net5300``, ``net5301``,
  ``net5306`` and ``net5313``, the read data, which now end at an OR
- ``eco_id_hrdata_0``, ``_8``, ``_17``, ``_17_n``, ``_22``, ``_25``,
  ``_26`` and ``_30``
- ``spare_006_low``, ``spare_107_low`` and ``spare_108_low``

The route held 54,824 nets as special wiring (1,171,683 shapes) and routed
444 um of wire, 195 um on M2 and 248 um on M3, with no violation on the
changed nets. The sign-off's frozen check counts 31 nets rerouted against
its goal of 31, and no cell added, removed, moved or resized.

Layers changed
--------------

``build/eco/masks.txt`` compares the GDS digests of run e8 with release
1.4's. Seven of the 48 layers of the top's GDS differ::

   base_fingerprint: comparing eco/mattagami_fbc.base.txt with build/eco/mattagami_fbc.base.txt
   base_fingerprint: design mattagami_fbc, 48 GDS layers in eco/mattagami_fbc.base.txt, 48 in build/eco/mattagami_fbc.base.txt
   changed 19/0 M1 drawing: 2906175 shapes (2906165 before), SHA-256 72643e4a1a5d6821 (1cfba074eb545dbd before)
   changed 20/0 M2 drawing: 2110239 shapes (2109391 before), SHA-256 69f82df8c016972d (5ca3d9d4a5e5ae9e before)
   changed 21/0 V1 drawing: 6229165 shapes (6229155 before), SHA-256 63dd67e48e852b20 (73514d720fd94ac4 before)
   changed 25/0 V2 drawing: 757671 shapes (757165 before), SHA-256 cc652de1eb735fbc (2ee7c806538537e3 before)
   changed 30/0 M3 drawing: 1572224 shapes (1571387 before), SHA-256 510b69655c609075 (af51b3ba17337f16 before)
   changed 35/0 V3 drawing: 344638 shapes (344649 before), SHA-256 75d218abc6808a3b (30fafc983753bbfd before)
   changed 40/0 M4 drawing: 723140 shapes (723157 before), SHA-256 7c82bd9fcac178e0 (137fae5caaba2719 before)
   base_fingerprint: 7 of 48 GDS layers differ: 19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing

The routes of five of the changed nets (``_012762_`` and four read-data
nets) used M4 before the change, and their removal changes M4 and V3. M5 to
M9, V4 to V8, every layer of the cells and the slices' layers are
unchanged, and the frozen check holds M5 to M9 and V4 to V8.

Slack of the touched paths
--------------------------

``make eco-port-slack`` times the ``ahb_hrdata`` ports on release 1.4's
database and on the change's, with the flow's extraction. The ORs add
about 50 to 90 ps to the read path, against more than 1 ns of setup slack,
and add hold margin to the seven bits. The worst port over all 32 bits
keeps its hold slack, and its setup slack falls to the ``ID`` bits.

.. list-table:: Read-data ports, release 1.4 (t63) and 1.4.1 (e8), in ps
   :header-rows: 1

   * - Port
     - Corner
     - Setup, 1.4
     - Setup, 1.4.1
     - Hold, 1.4
     - Hold, 1.4.1
   * - ``ahb_hrdata[30]``
     - SS
     - +1121.7
     - +1069.5
     - +100.9
     - +127.9
   * - ``ahb_hrdata[26]``
     - SS
     - +1129.2
     - +1060.9
     - +97.6
     - +138.7
   * - ``ahb_hrdata[25]``
     - SS
     - +1126.9
     - +1057.7
     - +94.8
     - +125.1
   * - ``ahb_hrdata[22]``
     - SS
     - +1124.3
     - +1044.7
     - +94.8
     - +121.2
   * - ``ahb_hrdata[17]``
     - SS
     - +1133.6
     - +1058.5
     - +86.8
     - +125.4
   * - ``ahb_hrdata[8]``
     - SS
     - +1126.9
     - +1046.4
     - +84.2
     - +117.4
   * - ``ahb_hrdata[0]``
     - SS
     - +1035.8
     - +943.2
     - +127.1
     - +169.2
   * - ``ahb_hrdata[*]``
     - SS
     - +1027.1
     - +943.2
     - +80.4
     - +80.4
   * - ``ahb_hrdata[30]``
     - FF
     - +1283.2
     - +1256.9
     - +53.8
     - +68.6
   * - ``ahb_hrdata[26]``
     - FF
     - +1287.4
     - +1253.1
     - +52.7
     - +73.9
   * - ``ahb_hrdata[25]``
     - FF
     - +1286.0
     - +1251.4
     - +50.9
     - +68.4
   * - ``ahb_hrdata[22]``
     - FF
     - +1284.6
     - +1243.4
     - +50.5
     - +67.0
   * - ``ahb_hrdata[17]``
     - FF
     - +1289.9
     - +1253.1
     - +46.6
     - +68.4
   * - ``ahb_hrdata[8]``
     - FF
     - +1286.6
     - +1246.5
     - +47.0
     - +65.1
   * - ``ahb_hrdata[0]``
     - FF
     - +1237.5
     - +1190.6
     - +63.2
     - +90.4
   * - ``ahb_hrdata[*]``
     - FF
     - +1232.6
     - +1190.6
     - +43.8
     - +43.8

Sign-off's slack check of run e8 and flat timing give the whole design's
figures, which are those of release 1.4: setup +67.8 ps at SS and hold
+23.0 and +8.1 ps at SS and FF at the top, and flat timing +43.5 ps setup
and +23.3 and +11.6 ps hold (runs/release_1_4_1.rst). The worst paths are
those of release 1.4 (runs/worst_paths.rst). The top's Liberty views of
1.4.1 give ``hclk`` a late latency 0.04 ps longer than 1.4's at SS, FF and
typical (runs/handoff_checks.txt), from the new wires beside the ``hclk``
tree, and the same ``core_clk`` latency.

Trials
------

Each trial ran the edit, the scratch route, the splice and the finish
stage, about a minute in all, and was judged on the finish stage's checks
and, from e4 on, on ``signoff run --only frozen,goals`` in a folder of its
own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e1
     - map with the clusters' tie-high cells on the spare inputs of the
       AO21 and AO32 ORs, routes on M2 to M4, every other wire special
     - routed clean, but the final check found new wire within the clock
       rule's double spacing at 3 places, the first by
       ``clknet_0__014524_``
   * - e2
     - e1 with obstructions round every wire of the clock rule
     - 33,155 router markers, since an obstruction over a clock net's own
       wires and pins counts as a short; stopped
   * - e3
     - e1 with the clock rule's nets left as ordinary wires
     - the router routed those nets again, above M4, the top layer of the
       change: 4,630 markers after 120 s; stopped
   * - e4
     - e1 with the changed nets routed under the clock rule
     - 1 place left: ``net5301`` ran 0.75 um on M4 at 24 nm beside
       ``clknet_1_1__f_hclk``, against 48 nm. The frozen check counted 2
       cells added, the two tie-high cells, whose outputs were open in
       release 1.4 and now drove nets.
   * - e5
     - e4 with the map of release 1.4.1: the AO21's and AO32's spare inputs
       on the OR's own data and select nets, no tie-high cell
     - frozen goals met: 0 cells added, removed, moved or resized, 31 nets
       rerouted. The place by ``clknet_1_1__f_hclk`` remained.
   * - e6
     - e5 with the routes kept to M2 and M3
     - 4 places, the first by ``_014524_``; the ones near pins, where the
       router gives up the rule, now lay by other clock wires
   * - e7
     - e6 with the held wires of the clock rule widened by the rule's extra
       spacing
     - no place under a clock rule's spacing, no violation on the changed
       nets, frozen check and goals met; a whole sign-off of the change's
       configuration passed every check that it could judge before the
       release run: every check but ``levels`` and ``record``, which need the
       slice's own run in the same build and a recorded row

The own spacing check, ``flow/eco/rule_spacing.tcl``, came with e7 and was
run once on a route made as in e5 (M2 to M4, no widening), where it failed::

   rule spacing: net5301 on M4 at (202389 6816) is within CTS_NDR_1's 48 of clknet_1_1__f_hclk
   rule spacing: 5 places under a non-default rule's spacing, 322161 pairs of boxes checked
   rule spacing: FAIL

Function
--------

The testbench patch was run in the simulator before the change was
routed. On the patched RTL all twelve runs of the bench passed, and the
checks bit on every bad input (runs ``registers``; ``hreset``,
``core_reset`` and ``resets`` still passed in every case):

.. list-table::
   :header-rows: 1

   * - RTL and testbench
     - Result of ``+test=registers``
   * - released RTL, patched testbench
     - ``BENCH FAIL 4 errors``, first ``reset value: word 0x28 reads
       00000000, expected 46420101``
   * - patched RTL, released testbench
     - ``BENCH FAIL 2 errors``, ``reset value`` and ``unmapped word`` at
       0x28
   * - RTL with ``ID`` at 0x4642_0100
     - ``BENCH FAIL 4 errors``
   * - RTL that also answers ``ID`` at 0x2C
     - ``BENCH FAIL 2 errors``, ``word 0x2c reads 46420101, expected
       00000000``
   * - RTL with a writable ``ID`` that resets to 0x4642_0101
     - ``BENCH FAIL 3 errors``

``make equiv-eco`` proved the change's netlist equal to the patched RTL in
12 s, and ``make equiv-top`` on the same netlist against the released RTL
failed at ``ahb_hrdata[0]``, as it must.

Not checked
-----------

The ``ID`` word is read only after power-on reset in the testbench. It is
never read after an ``hresetn`` pulse in a run, because the hreset test's
read-back covers words 0 to 9, which the patch may not change. Writes to
``ID`` are tried with all zeros and all ones, by single transfers alone.
