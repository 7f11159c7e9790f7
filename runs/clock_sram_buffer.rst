SRAM clock pins and the clock ECO (runs s21 to s23, t14 to t21)
================================================================

Failing figures
---------------

The own clock check (``make check-clocks-slice``, ``make check-clocks-top``)
failed the 60 ps skew limit at SS on slice run s20 and top run t4:

::

    FAIL skew, slice from its clock port, slow: 102.5 ps (limit 60 ps)
    clocks:   registers   4274 pins, 170.1 to 245.4 ps
    clocks:   SRAMs          4 pins, 142.9 to 171.0 ps
    FAIL skew, spine from core_clk, slow: 104.0 ps (limit 60 ps)
    clocks:   registers  12683 pins, 450.0 to 520.2 ps
    clocks:   SRAMs          4 pins, 416.2 to 445.4 ps

Diagnosis
---------

The registers of s20 were listed with the clock path up to their clock gate
or the port. The registers behind the clock gates lay within 176 to 210 ps;
the late ones (225 to 251 ps) were ungated registers on five leaf nets of
the tree. On the placed slice, the tree as built put the registers within
179.8 to 200.8 ps; after the SRAM clock pins had been hung on the tree, the
same registers lay within 179.8 to 242.7 ps. Each SRAM clock pin loads
25 fF, about forty registers' worth, and the old script hung it straight on
whichever net gave the pin its aimed arrival, leaf nets included, with pads
in front where it was still early. The nets that took an SRAM made their own
registers up to 50 ps late. The spine's SRAMs were hung the same way.

Fix
---

``hang_macros`` in flow/common/clock.tcl gives each SRAM clock pin a BUFx8
of its own beside the pin and hangs that buffer's input on a net of the
ungated tree that drives only clock buffers and clock gates. Each candidate
net is charged what its other loads lose, and a pad that does not bring the
SRAM nearer its aim is taken out again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Skew at SS (own check)
     - Result
   * - s21
     - s20's placement, own SRAM buffers, and each branch of the tree
       (a clock gate or a leaf buffer) moved to bring its registers within
       5 ps of their median, three rounds
     - 47.0 to 49.5 ps over three variants of the move rule, routed
     - passes, but no better than s22; the branch moves were dropped
   * - s22
     - s20's placement, own SRAM buffers alone
     - 42.8 ps (registers 176.0 to 210.5 ps, SRAMs 167.7 to 178.3 ps)
     - setup +36.1 ps at SS, hold +12.1 ps at FF, 3.16% hold buffers
   * - t14
     - t4's power grid with s20's views, own SRAM buffers and the branch
       moves at the top
     - on placement estimates 482.5 to 539.8 ps before, 478.4 to 527.2 ps
       after the first round and 470.6 to 535.5 ps after the second
     - stopped: each round took 7 to 9 minutes and the rounds did not
       converge, since a branch moved also speeds the others on the net
       that it leaves
   * - t15
     - t4's power grid with s20's views, own SRAM buffers alone
     - spine 50.4 ps (registers 448.5 to 496.5 ps, SRAMs 446.1 to
       463.2 ps), 38.3 ps at FF; port-register skew at most 77.8 ps
     - flow setup +48.9 ps at SS, hold +4.9 ps at FF
   * - s23
     - the committed scripts, rebuilt from synthesis
     - 42.9 ps (32.6 ps at FF)
     - SIGNOFF PASS, setup +50.2 ps and hold +11.0 ps in sign-off
   * - t16
     - the committed scripts on s23
     - spine 74.4 ps (45.5 ps at FF); port-register skew at most 52.7 ps
     - the spine still misses the limit at SS, listed in signoff/pending
   * - t17
     - t16's placement; the delay cells ahead of the four quadrant leaves
       aligned on the mean of all their registers, not only of the
       registers at the pixel and AXI ports
     - spine 60.8 ps
     - not taken: no better than the spread between runs
   * - t18
     - as t17, with the quadrant trees built to 20 ps in place of 40 ps
     - spine 70.9 ps
     - not taken
   * - t19
     - t16's routed top, balanced by ECO on its extracted parasitics: a
       branch more than 22 ps after the median hung one level nearer the
       root, one more than 20 ps before it given a delay buffer, three
       rounds, then hold repair and the changed nets routed again
     - spine 70.0 ps (registers 462.6 to 532.6 ps); the ECO's own branch
       means went 465.6 to 534.6, 470.5 to 528.0, 469.0 to 537.0 and
       470.7 to 532.5 ps over the rounds
     - not taken: a branch hung on a shared net slows the others there, so
       each round undid part of the last; flow setup +2.9 ps at SS
   * - t20
     - as t19, one branch (or the late branches on one driver) at a time,
       each move routed and extracted, and kept only if the pins' excess
       beyond 24 ps (or 20 ps) from the median fell; variants that also
       refused a wider spread
     - spine 62.3 ps at best (registers 468.8 to 531.1 ps); 65.0, 65.1
       and 66.8 ps in the other variants; 45.4 ps at FF
     - not taken: still over the limit. The late branches are the
       falling-edge port registers of the fourth quadrant, whose leaves,
       hung one level up, slow the other loads of that net by as much
   * - t21
     - as t20, but a late branch gets the SLVT twin of its own buffer or
       gate, or of its driver, in place of a move up the tree: same
       footprint and pins, no wire changes, a step of a few picoseconds
       (flow/top/clock_eco.tcl)
     - spine 54.9 ps (registers 468.8 to 523.7 ps), 45.4 ps at FF;
       port-register skew at most 47.4 ps
     - taken: 25 swaps and 10 delay buffers kept, none taken back, 40 hold
       buffers; flow setup +7.7 ps at SS, hold +4.9 ps at FF

s22 and s23 are the same slice layout: the rebuild from the committed
scripts at four threads repeated s22's figures exactly.

Outcome
-------

In t16 the four quadrant trees' rising-edge registers averaged 480.4 to
501.1 ps after routing, and the falling-edge port registers ended about
20 ps after the rising-edge registers of their own tree: the earliest
register at 461.8 ps and the latest, a falling-edge port register of the
fourth quadrant, at 534.6 ps. t15, t17 and t18, from the same scripts with
small changes, ended at 50.4, 60.8 and 70.9 ps, so the spread between runs
was as large as the effect of the changes tried at the tree, and moving
whole branches on the routed parasitics (t19, t20) came to 62.3 ps at best.
The clock ECO of t21, which speeds late branches by their cells' threshold
voltage and delays early ones by a buffer, judging each step on the routed
and extracted top, is now a stage of the top's flow between routing and
finishing.
