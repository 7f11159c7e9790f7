A lone late register in the spine's clock (top runs t22 and t23)
=================================================================

Failing figure
--------------

Run t22 is the first top layout with the register file that holds an AHB
transfer arriving during its reset. Its layout timed as well as run t21's
(setup +26.0 ps at SS, hold +6.5 ps at FF in the flow's final report), but
``make check-clocks-top`` failed on the spine's skew at SS:

::

    clocks: spine from core_clk, slow, 12687 sinks, latency 421.6 to 488.3 ps
    FAIL skew, spine from core_clk, slow: 66.7 ps (limit 60 ps)
    PASS skew, spine from core_clk, fast: 43.0 ps (limit 60 ps)

Diagnosis
---------

The spine's clock pins were listed with their arrival at SS on t22's final
database. Only one pin lay more than 15 ps after the next:

::

    474.07  u_port2.in_code_f[17]    clkbuf_leaf_48_clock_slice2...
    488.28  u_port3.in_code_f[30]    clkbuf_leaf_36_clock_slice3...  (BUFx6f, SLVT)

Without it the pins spread over 52.5 ps. The tree builder had left this
falling-edge port register alone on a leaf. The clock ECO had already
swapped the leaf and then its driver to SLVT (501.5 to 488.3 ps), and then
had no move left, so it left the branch alone.

Fix
---

``flow/top/clock_eco.tcl`` has a third move. A late leaf of four registers
or fewer, whose leaf and driver are SLVT already, has its registers moved
to the nearest leaf of the same tree that arrives before the median. The
move is kept under the same rule as the others, and the idle leaf buffer
is then taken out. The change also gave the stage outputs that sit beside
a database (DEF, netlist, SPEF) an empty make recipe. Without it, make
kept their old dates and did not merge the GDS again after the stage ran.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - t22
     - t23
   * - spine clock pins at SS (ps)
     - 421.6 to 488.3
     - 421.6 to 474.1
   * - spine skew, SS / FF (ps)
     - 66.7 / 43.0
     - 52.5 / 43.0
   * - sign-off setup / hold slack, ``--only timing`` (ps)
     - +20.5 / +3.1
     - +18.9 / +3.8
   * - flat timing, func, setup SS / hold FF (ps)
     - not run
     - +26.0 / +9.6

The ECO kept 27 moves on t23, against 25 on t22. One of them was the move
of ``u_port3.in_code_f[30]`` to ``clkbuf_leaf_37``, which took it from
488.3 to 479.3 ps. The SLVT swap of that leaf then brought it to 474.5 ps.

Still open
----------

When the ECO takes back a delay buffer, it routes the feeding net again,
and that net may come out different. On both runs, one such undo moved the
128 registers behind the stream-0 data gate by about 3 ps. The penalty then
jumped from 56 to 475, and the ECO spent its later moves on that. The final
spread was not affected, but the undo does not restore the routing exactly.
