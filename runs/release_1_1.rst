Release 1.1 against release 1.0 (runs t33 and t27)
=================================================

Release 1.1 narrows the top to one burst-buffer SRAM column
(runs/top_floorplan.rst). Its figures come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit ba7c11e (slice run s27,
top run t33, 74 minutes, SIGNOFF PASS at both levels), and from ``make
handoff``, ``make handoff-record SLICE_RUN=s27 TOP_RUN=t33`` and ``make
worst-paths`` in the same clone afterwards. The DEF of t33 is the same,
byte for byte, as that of trial t32, and the slice's DEF is the same as that
of s26.

Release 1.0's figures come from its records (mattagami_fbc.signoff.txt,
release_checks.txt, handoff_checks.txt and worst_paths.txt as they stood at
commit 19a90fd). Its wire length by layer and its power breakdown come from
the sign-off report of run t26, whose DEF is the same as t27's. The spine
utilization of 1.0 was measured by ``check_floorplan.py`` on t27's final DEF.

Area and wiring
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (t27)
     - 1.1 (t33)
   * - die (um)
     - 217.728 x 571.32
     - 177.552 x 536.22
   * - die area (um²), goal at most 100,000
     - 124,392
     - 95,207
   * - spine utilization, cells and SRAMs between the slices
     - 24.3%
     - 40.6%
   * - cell area of the top level (um²)
     - 9,609
     - 9,724
   * - wire length (um)
     - 665,989
     - 621,620
   * - M2
     - 69,869
     - 55,980
   * - M3
     - 174,144
     - 166,705
   * - M4
     - 102,240
     - 68,919
   * - M5
     - 159,793
     - 171,173
   * - M6
     - 58,203
     - 45,530
   * - M7
     - 101,740
     - 113,314

Wire on the horizontal layers M2, M4 and M6 fell by a quarter, since the
spine is 40 um narrower. Wire on the vertical layers M5 and M7 grew by
23,000 um, since the four SRAMs now stand one above the other and their
read data runs down the strips to the merge.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (t27)
     - 1.1 (t33)
   * - setup at SS, top sign-off (ps)
     - +65.8
     - +32.2
   * - hold at FF / SS, top sign-off (ps)
     - +9.2 / not recorded
     - +9.0 / +4.2
   * - flat timing, func: setup SS, hold FF (ps)
     - +36.1, +9.5
     - +36.1, +10.0
   * - flat timing, func: hold SS (ps)
     - not recorded
     - +3.4
   * - insertion delay to the slowest slice clock tree, SS (ps)
     - 489.6
     - 493.8
   * - spine skew, SS / FF (ps)
     - 45.6 / 40.5
     - 51.5 / 49.9
   * - port register skew, worst slice, SS / FF (ps)
     - 43.7 / 30.0
     - 45.7 / 28.7
   * - ``hclk`` latency in the top's slow view, early and late (ps)
     - 129.2, 155.0
     - 229.9, 248.5
   * - hold buffers, top level / all levels
     - 3.54% / 3.31%
     - 5.15% / 3.94%
   * - SLVT cells, top level / all levels
     - 8.2% / 18.3%
     - 9.60% / 18.75%
   * - slice views against flat timing, setup / hold (ps)
     - -0.8 / +0.4
     - -0.7 / +0.4

The worst paths (worst_paths.txt):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 (t27)
     - 1.1 (t33)
   * - top setup, SS
     - ``pix2_tdata[120]`` to ``u_stream2.main_data[120]``, +65.8 ps
     - ``m_axi_wready`` to the clock gate of ``u_writer.w_slot[1]``,
       +32.2 ps
   * - top hold, FF
     - ``u_port2.out_data_r[52]`` to ``u_port2.out_data_r[15]``, +9.2 ps
     - ``u_port0.in_code_f[43]`` to ``u_port0.in_code_f[45]``, +9.0 ps
   * - flat setup, SS
     - inside ``u_slice2`` (``u_predict``), +36.1 ps
     - the same path, +36.1 ps
   * - flat hold, FF
     - ``u_port1.out_data_f[102]`` to ``[104]``, +9.5 ps
     - ``u_port3.out_data_f[32]`` to ``[29]``, +10.0 ps

The top's setup margin halved. Its worst path is now the AXI ``WREADY``
input into the clock gate of one W-queue slot. The placer put that gate in
the east strip beside the column, 126 um north of the ``m_axi_wready`` pin,
where 1.0 had it 31 um from the pin. The hold of +4.2 ps at SS is the path
from ``u_frame_ctrl.stream[0].data_q[117]`` to ``u_port0.out_data_r[117]``
(runs/top_floorplan.rst, run t32). The ``hclk`` tree is about 100 ps longer
than in 1.0. The register file, which holds the ``hclk`` registers, was
placed in the spine above the column, its registers' centre about 225 um
north of the ``hclk`` pin, where 1.0 had it about 61 um north. That longer
reach is the likely cause, which was not traced further. ``hclk`` is
asynchronous to ``core_clk``, and its latency meets every check that
sign-off makes.
Release 1.0 did not record hold at SS.

Power and supply
----------------

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's workload at TT
     - 1.0 (t26, same DEF as t27)
     - 1.1 (t33)
   * - total power (mW)
     - 195.80
     - 196.48
   * - SRAMs (mW)
     - 165.23
     - 165.42
   * - clock (mW)
     - 6.86
     - 7.10
   * - leakage (mW)
     - 0.71
     - 0.74
   * - static IR drop (limit 1.5%)
     - 0.83%
     - 0.82%

Power and drop barely changed. The SRAMs' abstract views draw most of the
power, and they are estimates, as in 1.0.

Not checked
-----------

The hold at SS of release 1.0 was not recorded, so the two releases are
compared on hold at FF only. No further run was made to widen the top's
setup margin.
