Worst paths of release 1.3 (runs s32 and t53)
=============================================

Both levels of Mattagami-FBC are clocked by ``core_clk`` at 900 ps. Release
1.3 (slice run s32, top run t53, ``make signoff`` from a clean clone of
commit 91c42c4) passed with the margins below, in mission mode. The slice
and top rows are the worst paths of sign-off's own timing reports at SS and
FF, where the top times each slice by its Liberty view. The flat rows come
from ``make top_flat_timing`` on the same layouts, which times register to
register through the slices' netlists at the slow and fast corners and
leaves the ports to the top's sign-off. Register names drop the suffix that
synthesis adds (``$_DFF_P_`` and the like). The path tables are in
``worst_paths.txt``, written by ``make worst-paths``. Scan shift has more
margin than mission mode at every corner (runs/release_checks.txt).

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Largest stages (ps)
   * - slice
     - setup, SS
     - +61.3
     - ``u_predict.above_s3[104]``
     - ``u_predict.residual_s4[52]``
     - clock to QN 123.0 (two flops), 17 FAx1 518.7 in all
   * - slice
     - setup, FF
     - +152.6
     - port ``pix_last``
     - ``u_align.beat_last``
     - input delay 220.0, AND2x4 9.9, BUFx6f 8.8
   * - slice
     - hold, SS
     - +32.5
     - ``u_pack.pk_valid``
     - ``u_align.weights[4]``, pin ``SI``
     - clock to QN 50.1
   * - slice
     - hold, FF
     - +13.0
     - ``u_pack.pk_valid``
     - ``u_align.weights[4]``, pin ``SI``
     - clock to QN 27.5
   * - top
     - setup, SS
     - +38.3
     - ``u_merge.occupancy[2]``
     - ``u_buffer0``'s SRAM, pin ``wd_in[112]``
     - HB4xp67 hold cell 79.1, clock to QN 64.9, OA331x2 57.4, eight
       BUFx12f 296.9 in all
   * - top
     - setup, FF
     - +245.6
     - port ``pix0_tvalid``
     - clock gate ``u_stream0.u_main_gate``
     - input delay 405.0, OA211x2 32.3, BUFx2 18.0
   * - top
     - hold, SS
     - +16.2
     - ``u_buffer3.entry[0].data[258]``
     - ``u_buffer3.queue_wp[1]``, pin ``SI``
     - clock to QN 60.2
   * - top
     - hold, FF
     - +6.3
     - ``u_buffer2.entry[0].data[250]``
     - ``u_buffer2``'s SRAM, pin ``wd_in[250]``
     - clock to QN 28.6, AO221x1 21.6, INVx2 16.3, against 50.0 of the
       SRAM's hold time
   * - flat
     - setup, slow
     - +25.5
     - ``u_merge.occupancy[2]``
     - ``u_buffer0``'s SRAM, pin ``wd_in[112]``
     - as the top's, on the flow's extraction
   * - flat
     - setup, fast
     - +285.5
     - ``u_port1.out_sof_f`` (falling edge)
     - ``u_slice1/u_align.beat_sof``
     - clock to QN 48.3, INVx1 18.4
   * - flat
     - hold, slow
     - +15.9
     - ``u_buffer3.entry[0].data[258]``
     - ``u_buffer3.queue_wp[1]``, pin ``SI``
     - clock to QN 61.0
   * - flat
     - hold, fast
     - +9.9
     - ``u_buffer2.entry[1].data[6]``
     - ``u_buffer3.entry[2].data[208]``, pin ``SI``
     - clock to QN 31.2, BUFx2 19.6

The slice is the layout of release 1.2, so its four rows are unchanged.

To refresh these figures after a new release, you run ``make signoff`` and
then ``make worst-paths``, which reads ``build/signoff`` and
``build/mattagami_fbc/flat_timing.func.rpt`` and writes one file a path to
``build/paths``. For a copy of a release elsewhere, set ``PATHS_SIGNOFF`` to
its sign-off folder and ``PATHS_TITLE`` to its runs. The target fails when a
report, a section or a corner is missing or a line of a path cannot be
read.

Top setup at SS
---------------

The merge's occupancy count selects which of the four slots of
``u_buffer0``'s write queue goes to the SRAM's 256 write-data pins. After
six gates the select fans out through eight BUFx12f in a row (296.9 ps)
to about 390 multiplexer inputs. Each bit's AO221x1 then drives the SRAM
pin through a hold cell, an inverter and a buffer. The SRAM needs 50 ps of
hold at every corner and its clock is tapped 20 ps ahead of the registers,
so the hold repair put an HB4xp67 of 79.1 ps after the multiplexer, where
the select's path passes it too. The capture clock reaches the SRAM 68.5 ps
before the launch clock reaches the count (301.5 against 370.0 ps).

In release 1.2 the worst setup path ran from the merge into the same SRAM
(its address) at +101.0 ps, after the setup repair on the global routes
had taken the top from +14.9 to +92.6 ps. In t52 that repair started at
+6.1 ps, with the hold cell already placed by the tree stage's repair, and
ended near it, and the routed top kept +38.3 ps at sign-off. Next to try: repair the SRAM's hold on the write-data registers'
side of the multiplexer, where the select's path does not pass, or copy the
select's last buffers into each quarter of the word so that the chain is
shorter.

Top hold at FF
--------------

The write data of ``u_buffer2``'s SRAM leaves ``entry[0].data[250]`` after
28.6 ps and reaches the SRAM 70.7 ps after that clock edge, through the
write multiplexer and an inverter. The SRAM's view asks 50 ps of hold, and
its clock pin, 228.1 ps late, is 25.0 ps after the register's 203.1 ps;
18.6 ps of the gap is shared tree and comes back as reconvergence credit.
The flow's worst hold at FF after fill was +9.9 ps, against +6.3 ps here
at sign-off. Next to try: a hold margin on the SRAM's pins alone, or tapping
the burst buffers' SRAM clocks 5 ps further ahead.

Top and flat hold at SS
-----------------------

The worst hold at SS is a scan link inside ``u_buffer3``: the scan output
of ``entry[0].data[258]`` feeds the scan input of ``queue_wp[1]`` with no
cell between them. The two flops hang on different branches below
``clkbuf_1_0__f_clock_slice35915``, 26.6 ps apart at SS after 33.4 ps of
reconvergence credit, and the flop's 60.2 ps clock to output covers that.
Release 1.2's worst hold at SS, the frame control of stream 0 into
``u_port0`` at +0.5 ps, is gone, because the frame control now hangs on
its port registers' clock leaf (runs/hold_1_3.rst). Flat timing finds the
same scan link at +15.9 ps.

Flat hold at FF
---------------

A scan link from ``u_buffer2`` to ``u_buffer3`` runs through one BUFx2 that
repair added for slew, and the two burst buffers stand in the south-west and south-east
quadrants, whose clocks end 38.1 ps apart at FF with 5.7 ps of credit. Its +9.9 ps is
over the +5 ps target, and the shift order that joins the two buffers is
the next thing to try if it thins: the top's chain reorder after the tree
keeps each chain's flops of one leaf net together, and this link joins two
leaves.
