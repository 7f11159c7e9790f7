Spare cells, release 1.4
========================

Release 1.4 puts clusters of spare cells into the base layers of both
levels, so that a later fix can be made in the metal layers alone. The
specification's section *Spare cells* gives the mix, the quantity and the
spread. This record gives the trials that decided the flow, failed ones
included. Each was judged as in release 1.3: on the routed layout after the
clock ECO, with ``signoff run --only slack,clocks`` in an output folder of
its own, the cell check and the floorplan check with its spare checks.

Slice: s34, s35 and s36
-----------------------

A first attempt aimed each cluster at the centre of area of a chunk of
cells. Some centres fell on an SRAM between the west logic and the pin
channel, and the search radius of 12 um found no room (cluster 2 at
53.6, 9.6 um). Aiming at the chunk's cell nearest that centre, six rounds
of settling towards the cells nearest each cluster, and a radius of 20 um
fixed that. Run s34 then routed with 50 clusters and +32.1 ps of setup at
SS in the flow's report, against +51.6 ps in release 1.3, because a margin
of 0.216 um round each cluster pushed clusters into the logic.

Run s35 dropped that margin, since clusters may abut, and placed a cluster
on five rows where two do not fit. The top's port lanes need that: their
rows hold 1.94 um between the end caps, and a two-row cluster is 3.4 um
wide. The top on s35 stopped in its spare stage, on a cell that global
placement had left over a slice and that no row reaches.

Run s36 leaves out of the spread the cells that global placement left over
a macro. Legalization moves them, and in the slice each one had drawn a
cluster of its own into the channel beside an SRAM, so s36 has 44
clusters, as the quantity gives.

.. list-table::
   :header-rows: 1

   * - Slice
     - Clusters
     - Setup at SS
     - Hold at FF
     - Farthest cell
   * - s34 (flow)
     - 50
     - +32.1 ps
     - +12.9 ps
     - 15.3 um
   * - s35 (flow)
     - 50
     - +51.7 ps
     - +13.9 ps
     - not measured
   * - s36 (flow, sign-off)
     - 44
     - +43.5, +53.9 ps
     - +12.9, +12.5 ps
     - 16.1 um

On s36 the sign-off command's slack, clocks, electrical, constrained and
LVS checks passed. The spare flops' tied clock pins need no entry, and the
tie-low nets of 33 loads each break no electrical limit. The slice's clock
report had counted the spare flops' clock pins, whose latency is minus
infinity, so its mean was lost. The report now leaves spare flops out.

Top: t57, t58 and t59
---------------------

Run t57 put 121 clusters in at the first global placement. Its floorplan
check failed on the spread: 56 cells lay over 20 um from a cluster, the
farthest 75.5 um (rebuffer4413). They were the buffers that port buffering
and the repair of long wires add after the spare stage, under the west
slices for the test and reset inputs, and beside the pixel inputs at the
north edge.

Run t58 adds clusters after port buffering wherever a cell lies over 16 um
from one (six more, 127 in all). Its farthest cell was 19.86 um from a
cluster, a slew buffer of the clock-tree stage's repair in the open middle
of the spine. That passes the limit of 20 um by too little to hold on a
rebuild.

Run t59 adds clusters after the clock-tree stage's repairs too, ahead of its
legalization (three more, 130 in all). The farthest cell is then 15.7 um
from a cluster. The routed repairs and the clock ECO add cells after that,
and they stay within the 4 um between the flow's 16 um and the limit.

.. list-table::
   :header-rows: 1

   * - Top
     - Clusters
     - Farthest cell
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - t57
     - 121
     - 75.5 um, fails
     - +55.9 ps
     - +13.4 ps
     - +7.8 ps
   * - t58
     - 127
     - 19.9 um
     - +48.8 ps
     - +15.3 ps
     - +8.7 ps
   * - t59
     - 130
     - 15.7 um
     - +34.7 ps
     - +23.3 ps
     - +8.5 ps

The timing figures are the sign-off command's slack check on each layout.
Release 1.3 had +89.0 ps of setup at SS and +23.0 and +6.5 ps of hold.
Setup is closed in every trial but falls with each. The worst path of t57
runs from a pixel input to its stream register. That of t58 and t59 runs
from burst buffer 1's control registers to bit 3 of its SRAM's address, a
single end 45 ps below the next one, and carries about 240 ps of hold cells
at SS: two on the net that it shares with the SRAM's other inputs and three
in front of the address pin, whose hold time at FF is 50 ps.

Setup on the routes: t60 and t61
--------------------------------

Runs t60 and t61 are t59 with the routed repair's setup margin at 30 and
60 ps, from the detailed routing on. The repair resized one cell on the
address path at 30 ps, and 37 cells with 73 pin swaps at 60 ps. Hold at
FF, the clusters and their reach did not change. The flow keeps the 60 ps
margin.

.. list-table::
   :header-rows: 1

   * - Top
     - Routed setup margin
     - Setup at SS, flow
     - Setup at SS, sign-off
     - Hold at SS / FF, sign-off
   * - t59
     - 0 ps
     - +26.6 ps
     - +34.7 ps
     - +23.3 / +8.5 ps
   * - t60
     - 30 ps
     - +37.4 ps
     - +45.2 ps
     - +22.5 / +8.5 ps
   * - t61
     - 60 ps
     - +60.4 ps
     - +67.8 ps
     - +23.0 / +8.1 ps

In t61 the worst setup path at SS runs inside the write master, from the
tile address to the next burst's address, and the SRAM address bit is no
longer among the worst.
