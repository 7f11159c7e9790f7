Worst paths of runs s24 and t24, and of release 1.0
===================================================

Both levels of Mattagami-FBC are clocked by ``core_clk`` at 900 ps. The
sign-off of slice run s24 and top run t24 passed with the margins below, in
mission mode, setup at SS and hold at FF. The slice and top rows are the
worst paths of sign-off's own timing reports, where the top times each slice
by its Liberty view. The flat rows come from ``make top_flat_timing`` on the
same layouts, which times register to register through the slices'
netlists and leaves the ports to the top's sign-off. Register names drop
the suffix that synthesis adds (``$_DFF_P_`` and the like). The path tables
are in ``worst_paths.txt``.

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
     - +50.2
     - ``u_quant.residual_s7[415]``
     - ``u_line_store.g_bank[0].u_error.u_mem``, pin ``wd_in[25]``
     - clock to QN 67.2, OA22x2 46.6, OR5x1 45.1, AO332x1 41.5, six FAx1
       178.0 in all
   * - slice
     - hold, FF
     - +11.0
     - ``u_quant.residual_s6[7]``
     - ``u_quant.residual_s7[7]``
     - clock to QN 32.2, INVx1 5.2
   * - top
     - setup, SS
     - +18.9
     - port ``m_axi_wready``
     - ``u_writer.w_count[2]``
     - four hold cells 124.0 (HB3xp67 53.6 and three HB1xp67),
       OA21x2 42.9, FAx1 41.7
   * - top
     - hold, FF
     - +3.8
     - port ``pix2_tdata[64]``
     - ``u_stream2.skid_data[64]``
     - HB3xp67 25.0, HB2xp67 18.6, BUFx3 12.4
   * - flat
     - setup, SS
     - +26.0
     - ``u_writer.line_beats[0]``
     - ``u_writer.stripe_start[2][26]``
     - clock to QN 74.5, OR2x2 39.8, a run of 14 AND2 and AND3 323.3 in
       all, six FAx1 134.0 in all
   * - flat
     - hold, FF
     - +9.6
     - ``u_port1.out_data_f[7]`` (falling edge)
     - ``u_port1.out_data_f[0]``, pin ``SI``
     - clock to QN 33.1

To refresh these figures after a new release, you run ``make signoff`` and
then ``make worst-paths``, which reads ``build/signoff`` and
``build/mattagami_fbc/flat_timing.func.rpt`` and writes one file a path to
``build/paths``. For a copy of a release elsewhere, set ``PATHS_SIGNOFF`` to
its sign-off folder and ``PATHS_TITLE`` to its runs. The target fails when a
report or a section is missing or a line of a path cannot be read.

Top hold at FF
--------------

The thinnest margin of the release is the hold check of the pixel input
``pix2_tdata[64]`` into the skid register of stream 2. The constraints give
every pixel input a minimum delay of 0 from the mean clock arrival at the
registers, and sign-off places that arrival on the clock pin of
``u_frame_ctrl.stream[2].data_q[57]``. The check adds up as follows, from
sign-off's report (terms rounded to 0.1 ps).

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - reference clock pin, early
     - 275.9
   * - data path: port 2.4, ``hold23867`` (HB3xp67) 25.0, ``hold23868``
       (HB2xp67) 18.6, ``input18321`` (BUFx3, SLVT) 12.4, wire 3.9
     - 62.3
   * - data arrival
     - 338.2
   * - skid register clock pin, late
     - 321.7
   * - uncertainty and library hold
     - 8.0 + 4.7
   * - data required
     - 334.3
   * - slack
     - +3.8

The capture clock arrives 45.8 ps after the reference. Both clock paths run
from ``core_clk`` down the trunk into the quadrant of slice 0 as far as
``clkbuf_0_clock_slice019316``, which the launch reaches at 188.0 ps on
early delays and the capture at 215.4 ps on late ones. Those 27.4 ps are
the early and late timing of one stretch of tree, and sign-off gives a path
from a port no reconvergence credit for them (0.0 ps in the report), where
the next path in the same report, between two registers, gets 8.8 ps back.
The other 18.4 ps come after the split. The skid register sits behind the
clock gate ``u_stream2.u_skid_gate`` and its leaf, 106.3 ps from the split,
and the reference behind ``u_frame_ctrl.stream[2].u_data_gate``, 87.9 ps
from it. Sign-off's mean ``core_clk`` arrival at FF is 296.8 ps, so the
early reference launches 20.9 ps ahead of the mean.

The data path is a port, an input buffer and the flop, with the two hold
cells that the clock tree stage's repair placed. The router's own final
timing put the path at +8.6 ps, above the 2 and 3 ps margins of the hold
repairs after routing, so no later stage added a cell. Sign-off's extraction puts
both clock pins about 20 ps later and their gap 4.3 ps wider, which leaves
+3.8 ps. Six ends at FF hold less than 10 ps from a pixel input, five of
them skid registers of stream 2 (``skid_data[64]``, ``[78]``, ``[11]``,
``[33]``, ``[102]``) and one of stream 0. Setup from the pixel inputs into
the skid registers keeps at least 55.8 ps at SS, and these six ends at least
229.0 ps.

The first change to try is a hold margin of 10 ps for the pixel inputs alone
in the last hold repair of the clock ECO stage, for example through a
minimum input delay of -10 ps on ``pix*_tdata`` in that session only. That
is tighter than the committed constraints, which stay as they are. One more
HB2xp67 (18.6 ps at FF on this path) on each of the six ends would cover it,
and their 229.0 ps of setup leaves room for it. Run t26 made this change, for the
scan inputs as well (top_input_hold.rst). The clock side would be the
second choice. Moving the
stream-2 skid gate's leaf nearer the reference branch takes back part of the
18.4 ps, but the clock ECO has to keep the spine's skew within its limit.

Top setup at SS
---------------

The worst setup path runs from the AXI input ``m_axi_wready`` through the
write-queue pop and the counter ``u_writer.w_count`` to bit 2. It starts at
the reference clock pin ``u_buffer3.entry[0].data[148]``, 471.2 ps on late
delays, plus the 360 ps budget of the AXI inputs, and the counter's own
clock arrives 61.5 ps earlier at 409.7 ps. Of the 419.7 ps of data path,
295.7 ps are the port, the pop and the counter logic, and 124.0 ps are four
hold cells at the counter's D pin. The HB3xp67 was placed at the clock tree
stage. The three HB1xp67 were added by the clock ECO stage's hold repair
(they are in ``clock_eco.odb`` and not in ``route.odb``), which inserted 198
cells while it counted a single end under its 2 ps margin. Why it chose
this end was not traced. Sign-off's table of end slacks gives that D pin
47.7 ps of hold at FF. The next setup path, ``u_writer.line_beats[0]`` to
``u_writer.stripe_start[2][26]``, holds +34.7 ps.

The next trial is to keep the clock ECO's hold repair off ends with little
setup slack, through a setup margin on that repair, or to take out two of
the three HB1xp67 on the final database. Taking two out gives back about
46 ps at SS, and the hold left at FF without them must be timed before the
change is kept.

Slice paths
-----------

The slice's setup path writes the error SRAM of line-store bank 0 from the
quantizer's residual, over a carry chain of six full adders and an OR5. The
SRAM is clocked 40.8 ps before the launching register, which sits behind
the clock gate of quantizer stage 7, and its library setup is 50.0 ps, an
estimate from its typical view. The next four paths lie within 5 ps
(``u_predict.above_s3[41]`` to ``u_predict.residual_s4[88]`` at +52.9 ps,
and other SRAM writes at +53.1 and +53.7 ps). Aiming the error SRAM's clock
later would gain at most 2.7 ps before the predictor path limits, against
21.4 ps of hold at that SRAM's pins at FF, so no change is planned.

The slice's hold path is a direct shift from stage 6 to stage 7 of the
quantizer, a flop and an inverter (37.5 ps). The two stages sit behind
separate clock gates, and the capture clock arrives 13.8 ps after the
launch. The slice's routed repair works to a hold margin of 12 ps, which
the router's own extraction met at +12.1 ps, and sign-off reads +11.0 ps.
Nothing is planned.

Flat paths
----------

The flat setup path computes the stripe start of stripe 2, the base address
plus twice the line's beat count. The low bits take an OR2 and six full
adders, each followed by a buffer from timing repair, and the carry then
ripples through the upper bits in a run of 14 AND2 and AND3 cells
(323.3 ps). The launch
register ``u_writer.line_beats[0]`` is clocked 64.7 ps after the capture
register, less 52.3 ps of reconvergence credit. Sign-off times the same
path at +34.7 ps with its own extraction. The next trial is a rebuild of
this adder for delay at synthesis, where a carry-lookahead of the upper
bits needs about five levels. Loading the stripe starts one cycle later
would also work, but ``line_beats`` loads one cycle before ``stripe_start``
today, so that is a change of the RTL and its tests, and not an exception.

The flat hold path is a scan link between two falling-edge port registers
of ``u_port1``, with no cell between QN and SI. It is timed in mission mode
because the SI pin's hold check stays in force with ``scan_en`` held at 0,
and shift mode has the same path at the same +9.6 ps. The capture clock
arrives 43.2 ps after the launch, of which 37.2 ps are credited back as
reconvergence. Nothing is planned.

Not run or not checked
----------------------

Neither the layout flows nor the sign-off command were run for this record.
The figures are those of the release's reports, and the stages that placed
the hold cells were found by looking their names up in the stage databases
of run t24. None of the next steps above was tried, so every gain given is
an estimate. The endpoint slacks at FF and SS quoted for the SRAMs, the
pixel inputs and ``u_writer.w_count[2]`` come from sign-off's table of end
slacks, not from a path report. Paths that touch the SRAMs stay estimates,
because their timing views are typical only.

Release runs s26 and t27
------------------------

Release 1.0 carries the ``HREADYOUT`` fix, the 30 scan chains and the
10 ps hold margin on the pixel and scan inputs. ``make worst-paths`` on its
``make signoff`` run gives the paths below, whose tables are now in
``worst_paths.txt``. The slice's layout is the same as s24's, so its two
paths are unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - slice
     - setup, SS
     - +50.2
     - ``u_quant.residual_s7[415]``
     - ``u_line_store.g_bank[0].u_error.u_mem``, pin ``wd_in[25]``
   * - slice
     - hold, FF
     - +11.0
     - ``u_quant.residual_s6[7]``
     - ``u_quant.residual_s7[7]``
   * - top
     - setup, SS
     - +65.8
     - port ``pix2_tdata[120]``
     - ``u_stream2.main_data[120]``
   * - top
     - hold, FF
     - +9.2
     - ``u_port2.out_data_r[52]``
     - ``u_port2.out_data_r[15]``, pin ``SI`` (a scan link)
   * - flat
     - setup, SS
     - +36.1
     - ``u_slice2/u_predict.residual_s4[184]``
     - ``u_slice2/u_predict.g_mode[1].g_step[2].g_wide.width_q[2]``
   * - flat
     - hold, FF
     - +9.5
     - ``u_port1.out_data_f[102]`` (falling edge)
     - ``u_port1.out_data_f[104]``, pin ``SI``

The top's thinnest hold is now a scan link between two port registers of
slice 2's spine port, and the thinnest flat hold a falling-edge scan link,
both with no cell between the flops.
A hold cell on such links would be the next step if a margin is wanted
there. The top's worst setup path is now a pixel input, which carries the
hold cells that the new margin added. Neither path was analysed further.
