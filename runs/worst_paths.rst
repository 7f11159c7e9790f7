Worst paths of release 1.4 (runs s37 and t62)
=============================================

Both levels of Mattagami-FBC are clocked by ``core_clk`` at 900 ps. Release
1.4 (slice run s37, top run t62, ``make signoff`` from a clean clone of
commit 8a70280) passed with the margins below, in mission mode. The slice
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
     - Slack (ps), 1.3 in brackets
     - Startpoint
     - Endpoint
   * - slice
     - setup, SS
     - +53.9 (+61.3)
     - ``u_rate.out_mode[1]``
     - ``u_line_store.g_bank[0].u_error`` SRAM, ``wd_in[33]``
   * - slice
     - setup, FF
     - +151.2 (+152.6)
     - port ``pix_valid``
     - ``u_align.beat_valid``
   * - slice
     - hold, SS
     - +31.3 (+32.5)
     - ``u_pack.code_s10[55]``
     - ``u_pack.code_s10[54]``, pin ``SI``
   * - slice
     - hold, FF
     - +12.5 (+13.0)
     - ``u_pack.code_s10[55]``
     - ``u_pack.code_s10[54]``, pin ``SI``
   * - top
     - setup, SS
     - +67.8 (+89.0)
     - ``u_writer.tile_addr[0]``
     - ``u_writer.next_addr[0][26]``
   * - top
     - setup, FF
     - +240.5 (+264.4)
     - port ``pix0_tvalid``
     - clock gate ``u_stream0.u_main_gate``
   * - top
     - hold, SS
     - +23.0 (+23.0)
     - port ``m_axi_awready``
     - ``u_writer.aw_addr[3]``
   * - top
     - hold, FF
     - +8.1 (+6.5)
     - ``u_port0.in_code_r[37]``
     - ``u_buffer0.in_code[37]``
   * - flat
     - setup, slow
     - +43.5 (+51.6)
     - ``u_slice0/u_rate.out_mode[0]``
     - ``u_slice0`` error SRAM of bank 0
   * - flat
     - setup, fast
     - +282.6 (+285.2)
     - ``u_port1.in_sof_f``
     - ``u_port1.in_sof_r``
   * - flat
     - hold, slow
     - +23.3 (+22.4)
     - ``u_writer.stripe_start[2][5]``
     - ``u_writer.tile_line[11]``
   * - flat
     - hold, fast
     - +11.6 (+12.0)
     - ``u_port0.in_code_r[37]``
     - ``u_buffer0.in_code[37]``

To refresh these figures after a new release, you run ``make signoff`` and
then ``make worst-paths``, which reads ``build/signoff`` and
``build/mattagami_fbc/flat_timing.func.rpt`` and writes one file a path to
``build/paths``. For a copy of a release elsewhere, set ``PATHS_SIGNOFF`` to
its sign-off folder and ``PATHS_TITLE`` to its runs. The target fails when a
report, a section or a corner is missing or a line of a path cannot be
read.

Top setup at SS
---------------

The worst path runs inside the write master, from the tile address through
a chain of 17 OR2 and OR3 gates and an XOR2 to bit 26 of the next burst's
address: 765 ps of logic and no hold cell. The SRAM address
of burst buffer 1, which limited trials t58 and t59 at +48.8 and +34.7 ps
behind about 240 ps of hold cells, now has more margin, since the routed
repair works to 60 ps (runs/spares_1_4.rst). Release 1.3's worst path, from
``m_axi_awready`` into ``u_writer.aw_count[2]``, has +111.9 ps. A faster
address chain would be an RTL change, which a metal-only change cannot
make.

Top hold at FF
--------------

The spine's port register of stream 0 feeds the burst buffer's input
register through one inverter, 45.7 ps from clock to pin. Both flops hang
on ``clock_leaf0``, but the capture clock passes the buffer's input clock
gate and arrives 48.7 ps after the launch, of which 23.1 ps come back as
reconvergence credit. The clock ECO repaired hold to 12 ps in the flow, and
sign-off reads +8.1 ps. The write data of the burst buffers' SRAMs, release
1.3's worst hold at FF at +6.5 ps, has +8.7 ps here (``u_buffer1``,
``wd_in[107]``). Next to try: a hold margin on these two groups of pins
alone.

Slice and flat setup
--------------------

The slice's worst path ends at the write data of an error SRAM, through
full adders, majority gates and AO32 gates of the carried-error update. The
spares moved the placement of the line store's logic, and the slice lost
7.4 ps at sign-off and 8.1 ps in flat timing, where a path of the same kind in slice 0
is the worst of the block. No target depends on it.

Top and flat hold at SS
-----------------------

The worst hold at SS in the top's sign-off is ``m_axi_awready`` into the
write master's address register, which counts from the AXI inputs'
reference register (runs/hold_1_3.rst). Flat timing, which leaves the ports
to the top's sign-off, finds a register-to-register path inside the write
master at +23.3 ps.
