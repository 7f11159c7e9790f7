Release 1.5 against release 1.4.1 (runs s39 and t66 against s38 and e8)
=======================================================================

Release 1.5 lays the top out again with a repaired register file, and
closes two gaps in the flow's checks and constraints. The slice's RTL and
flow do not change, and its layout is release 1.4's. Release 1.5 was built
by one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
524d93d at four threads (slice run s39, top run t66). The figures come
from its sign-off reports (runs/*.signoff.txt, runs/signoff.csv), its flat
timing and own checks (runs/release_checks.txt), and ``make handoff`` on
the build of run t65, whose DEFs, SPEF and slice views are byte-identical
to the release run's (runs/handoff_checks.txt, ``runs/*.clock.txt``). Release
1.4.1's figures are those of runs s38 and e8 (runs/release_1_4_1.rst).

STATUS.IDLE
-----------

``STATUS.IDLE`` read 1 too early in two ways (design review R18).

- An ``ENABLE`` pulse shorter than the round trip between the clocks, for
  example ``CTRL`` written 1 and then 0 in back-to-back transfers, reached
  the core, which started a frame on it. On ``hclk`` the echo and the
  quiet level were still those from before the pulse, and nothing recorded
  that the echo of the pulse was still due, so ``IDLE`` read 1 while the
  frame was coded and its four bursts written.
- The sent enable is registered, so in the cycle in which a configuration
  transfer's acknowledge fell ``in_flight`` was already 0 while the sent
  level was still the held 0, and ``IDLE`` read 1 with ``ENABLE`` set.

The register file now holds each level that it sends until the core's
echo matches it, so the core sees every level however short, and
``STATUS.IDLE`` also needs ``CTRL.ENABLE`` at 0. A core in reset echoes
nothing and takes the level afresh when it leaves reset, so the hold is
released while the core's alive level reads 0. Without that release the
core, leaving a reset, would see an ``ENABLE`` that software had cleared
during it and start a frame. The ``ID`` word of release 1.4.1 joins the
RTL and reads 0x4642_0200, base-layer revision 2.

The testbench's run ``frame_start`` now ends with the idle cases (the
sign-off command takes at most 12 runs). They read ``STATUS`` in every
``hclk`` cycle. Each copy of the register file below ran every run of the
testbench in the simulator, and only the idle cases failed on any of
them. The counts are of failing tries, with the error limit lifted, from
the idle cases run alone (``+test=idle +seed=22``).

.. list-table::
   :header-rows: 1

   * - Register file
     - Short pulses (48)
     - Behind a write (55)
     - ``core_clk`` 3.0 ns (48)
     - ``ENABLE`` behind a transfer (48)
     - Reloads (54)
     - Core reset (16)
   * - release 1.4.1's, ``ID`` at 0x4642_0200
     - 48
     - 22
     - 41
     - 38
     - 54
     - 0
   * - without the echo term
     - 0
     - 0
     - 9
     - 0
     - 0
     - 0
   * - without the ``ENABLE`` term
     - 0
     - 22
     - 0
     - 38
     - 54
     - 0
   * - without the hold
     - 48
     - 4
     - 41
     - 0
     - 0
     - 0
   * - without the hold's release in reset
     - 0
     - 0
     - 0
     - 0
     - 0
     - 16
   * - release 1.5's
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The echo term decides only with ``core_clk`` slower than ``hclk``. At the
rated clocks the quiet level falls one ``core_clk`` period after the echo
rises and has crossed as 0 before the held enable may fall.

Router check of the final layout
--------------------------------

CI's router gate read the detailed route's reports at both levels. The
top's was written before the grid's M8 and M9 straps and the fill, and the
slice's before the routed repairs and the fill, so a marker made by them
showed in no report that CI reads. The slice's final stage now checks its
filled layout with the router's rules, and the top gates on the check that
its finish stage already wrote. Both checks found no marker on the new
layouts (runs s39 and t65), and the gate and ``scripts/ci_gate.py`` stop on
a missing check or a line that is not part of a marker
(runs/own_checks.rst).

Reset exception
---------------

The top's mission-mode constraints made every path from ``core_rst_n`` and
``hresetn`` to every register data pin and four outputs false, because of a
consensus term in the synthesized test-mode bypass. The bypass is built
from kept INVx1 and AO22x1 cells and has no such term. Timed on the routed
top with the old exception, with it scoped through the bypass cells'
outputs and without it, both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths that it cuts
     - Unconstrained endpoints
   * - to every data pin (release 1.4.1)
     - 18, the 900 ps bound on the clear pins of the nine synchronizers'
       two stages
     - 0
   * - through the bypass cells' outputs
     - 0, and sign-off's exception check finds that it matches no path
     - 0
   * - none (release 1.5)
     - 0
     - 0

The slack was the same in all three. The exception is removed, and every
path from the reset ports keeps the 900 ps bound (worst +539.5 ps at SS on
run t65). Sign-off counts 19 exceptions over 385 endpoints, against 20 over
403. The slices' constraints and the top's shift mode had no such
exception.

Layout
------

The first layout of the new register file (run t64) stopped in the place
stage::

   spares: no room for cluster 116 within 20 um of (199.222, 196.708)

A copy with the old constraints stopped the same way. Synthesis names the
inverters between each port lane's falling- and rising-edge registers
generically, so they were outside the lane's fence, and placement put them
in the lane beside a burst buffer, where no cluster clear of the fences
fits within reach. Each lane's fence now takes its unnamed gates as well,
as the register file's fence does (1,138 cells a lane, from 570), and run
t65 placed and routed. Raising the lanes' floor to four or five clusters
had failed on one of the two placements tried.

The synthesized spine has 6,444 um² of cells against 6,472 um² in release
1.4, so the spine is one site column narrower, 104.382 um, and the die is
298.242 x 283.5 um. The east slices, the east burst-buffer column and the
register file's fence lie 0.27 um further west, and 895 of the top LEF's
979 pins moved, by up to 28.8 um (``m_axi_wdata[189]``), against a rebuild
of release 1.4's LEF at commit 1277b2a.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (s38, e8)
     - 1.5 (s39, t66)
   * - setup at SS, top, sign-off
     - +67.8 ps
     - +96.9 ps
   * - hold at SS and FF, top, sign-off
     - +23.0, +8.1 ps
     - +17.5, +6.1 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +43.5, +23.3, +11.6 ps
     - +43.5, +17.6, +11.5 ps
   * - cells synthesized, top
     - 41,304 (release 1.4's RTL)
     - 41,349
   * - cell area of the top level
     - 8,900.89 um²
     - 8,859.57 um²
   * - wire length, top
     - 482,310 um
     - 475,411 um
   * - power
     - 189.165 mW
     - 188.998 mW
   * - static drop, VDD, top
     - 1.19%
     - 1.19%
   * - spine skew at SS and FF
     - 53.4, 39.1 ps
     - 51.9, 46.0 ps
   * - insertion delay at SS
     - 408.9 ps
     - 398.6 ps
   * - slice clock pins at SS
     - 202.6 to 207.6 ps
     - 184.2 to 207.4 ps
   * - port-register skew at SS and FF
     - 41.8, 31.0 ps
     - 45.0, 31.9 ps
   * - hold buffers, top level
     - 4.51%
     - 4.27%
   * - SLVT cells, top level
     - 6.5%
     - 4.8%
   * - spare clusters, top level
     - 130, 2.43%, farthest cell 15.7 um
     - 129, 2.42%, farthest cell 14.9 um
   * - exceptions, excepted endpoints
     - 20, 403
     - 19, 385
   * - die
     - 298.512 x 283.5 um
     - 298.242 x 283.5 um

The slice is unchanged: run s39 has the DEF, the views and the sign-off
figures of runs s37 and s38. The top's hold at FF is thinner than in
release 1.4.1 (+6.1 ps against +8.1 ps, from slice 3's spine port register
``u_port3.in_code_r[68]`` into stream 0's credit count in the frame
control), so a metal-only change on this release has less hold margin at
FF than one on release 1.4.1 had.

Not checked
-----------

- runs/worst_paths.rst and worst_paths.txt were not made again.
- The top testbench was not built in Verilator through
  ``tests/run_bench.sh`` after the idle cases joined ``frame_start``; the
  sign-off command's own Verilator build runs every run, and the simulator
  ran all 12.
- The idle cases' one-line frame was not run through the reference model
  (*Mattagami-FBC verification*, section *Survivors and weaknesses*).
