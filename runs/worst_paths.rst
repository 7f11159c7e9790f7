Worst paths of release 1.3 (runs s33 and t56)
=============================================

Both levels of Mattagami-FBC are clocked by ``core_clk`` at 900 ps. Release
1.3 (slice run s33, top run t56, ``make signoff`` from a clean clone of
commit a2a4d86) passed with the margins below, in mission mode. The slice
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
     - +89.0
     - port ``m_axi_awready``
     - ``u_writer.aw_count[2]``
     - input delay 360.0, HB3xp67 hold cell 57.7, FAx1 38.8, OA21x2 34.1
   * - top
     - setup, FF
     - +264.4
     - port ``pix1_tvalid``
     - clock gate ``u_stream1.u_main_gate``
     - input delay 405.0, OA211x2 33.9, BUFx3 15.9
   * - top
     - hold, SS
     - +23.0
     - ``u_buffer1.sh_end``
     - ``u_buffer1.entry[2].data[256]``, pin ``SI``
     - clock to QN 42.3, HB1xp67 hold cell 25.2
   * - top
     - hold, FF
     - +6.5
     - ``u_buffer2.entry[0].data[233]``
     - ``u_buffer2``'s SRAM, pin ``wd_in[233]``
     - clock to QN 29.8, BUFx2 22.0, AO221x1 18.2, INVx1 16.4, against
       50.0 of the SRAM's hold time
   * - flat
     - setup, slow
     - +51.6
     - ``u_slice0/u_rate.out_mode[1]``
     - ``u_slice0``'s even error SRAM
     - AO32x2 63.2, AO21x2 48.4, clock to QN 47.7, OR5x1 46.6
   * - flat
     - setup, fast
     - +285.2
     - ``u_port1.out_valid_f`` (falling edge)
     - ``u_slice1/u_align.beat_valid``
     - clock to QN 51.9, INVx4 14.0
   * - flat
     - hold, slow
     - +22.4
     - ``u_stream1.main_data[129]``
     - ``u_buffer1.in_end``, pin ``SI``
     - clock to QN 43.5
   * - flat
     - hold, fast
     - +12.0
     - ``u_buffer1.position[3]``
     - ``u_buffer1.sh_fine[14]``
     - clock to QN 25.8, AO32x1 10.1, INVx4 6.8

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

``m_axi_awready`` counts from the reference register of the AXI inputs'
budget, ``u_port0.in_code_f[39]``, whose clock arrives at 366.0 ps, so its
360 ps budget starts the data at 726.0 ps, while the capture register's
clock arrives at 308.7 ps, 57.3 ps before the reference's. The port's input
buffer feeds a 57.7 ps hold cell before the W queue's address count logic,
since the same input's hold counts from that reference with no
reconvergence credit (runs/hold_1_3.rst). Release 1.2's worst setup path,
from the merge into ``u_buffer0``'s SRAM, now has more margin: the repair on
the global routes works to 50 ps. Next to try: the AXI inputs' hold on the
branch into each register rather than ahead of the shared logic.

Top hold at FF
--------------

The write data of ``u_buffer2``'s SRAM leaves ``entry[0].data[233]`` after
29.8 ps and reaches the SRAM 87.5 ps after that clock edge, through a
buffer, the write multiplexer and an inverter. The SRAM's view asks 50 ps
of hold, and its clock pin, 243.0 ps late, is 41.5 ps after the register's
201.5 ps; 18.6 ps of the gap is shared tree and comes back as reconvergence
credit. The flow's worst hold at FF after fill was +12.0 ps, against +6.5 ps
here at sign-off, so the SRAMs' write data read about 5 ps worse at
sign-off, and the clock ECO repairs to 12 ps for it. Next to try: a hold
margin on the SRAMs' pins alone, or tapping the burst buffers' SRAM clocks
5 ps further ahead.

Top and flat hold at SS
-----------------------

The worst hold at SS is a scan link inside ``u_buffer1``, from ``sh_end`` to
the scan input of ``entry[2].data[256]`` through one hold cell. The two
flops hang on different branches below ``clkbuf_1_2__f_clock_slice15919``,
27.1 ps apart at SS after 33.0 ps of reconvergence credit. Release 1.2's
worst hold at SS, the frame control of stream 0 into ``u_port0`` at
+0.5 ps, has +27.0 ps at SS and +20.8 ps at FF in this release, because the
frame control now hangs on its port registers' clock leaf
(runs/hold_1_3.rst). Flat timing finds a scan link from ``u_stream1`` into
``u_buffer1`` at +22.4 ps.

Flat hold at FF
---------------

Inside ``u_buffer1`` the position count feeds the fine shifter through two
gates, and the capture clock arrives 36.6 ps after the launch, with 16.3 ps
of credit. Its +12.0 ps is over the +5 ps target. If it thins, the fine
shifter's flops and the count would be put on one leaf net by the clock
stage.
