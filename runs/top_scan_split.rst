Top: the spine's scan chains split (run t25)
============================================

Up to t24 the spine had four chains. Its rising-edge ``core_clk`` registers
were split at the spine's middle into chains 16 and 17 of 5,740 and 5,787
flops, against 1,068 or 1,069 in every slice chain. Shift time is set by
the longest chain, so the top took 5.4 times the slices' shift time.

Run t25 widens ``scan_in`` and ``scan_out`` to 30 bits and gives the spine
14 chains. Each clock edge keeps its own chains as before: 11 on the rising
edge of ``core_clk`` (16 to 26), 2 on its falling-edge port registers (27
and 28) and 1 on ``hclk`` (29). Stitching splits each group in halves by
location, cutting across x or y by whichever gives the shorter snakes,
until the group has its number of chains. The falling-edge registers are
then cut into the west and the east lanes (10 x 498 um and 10 x 410 um), not
into a north and a south half that would cross the spine in every band. The
floorplan and scan check now fails a top whose longest chain, slice chains
included, exceeds the slice's longest, read from the slice's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - t24
     - trial
     - t25
   * - Spine chains, longest (flops)
     - 4, 5,787
     - 4, 6,068
     - 14, 1,048
   * - Cells after synthesis
     - 41,281
     - 40,742
     - 40,742
   * - Setup WNS extracted, SS (ps, flow)
     - +26.0
     - +9.7
     - +6.3
   * - Hold WNS extracted, FF (ps, flow)
     - +6.5
     - +9.3
     - +5.1
   * - Setup and hold (ps, sign-off ``slack``)
     - +18.9, +3.8
     - not run
     - +12.8, +4.5
   * - Hold buffers (``make check-cells-top``)
     - 3.21%
     - not run
     - 4.07%

The trial is t24's scripts with only the RTL's scan ports widened, so its
four spine chains leave ports 20 to 29 tied. Most of the setup loss comes
with the new netlist, which synthesis builds anew from the wider ports, and
not with the chains. The worst setup path of each run is a different
functional path. In t25 it runs from ``u_merge.occupancy[2]`` through three
hold buffers to ``wd_in[170]`` of the ``u_buffer3`` SRAM::

   Startpoint: u_merge.occupancy[2]$_SDFF_PP0_
   Endpoint: u_buffer3.u_sram.u_mem
       1276.4   data arrival time
          6.3   slack (MET)

The hold buffers rose by about 1,250 cells over the trial, some 760 of them
on the inputs of the south SRAMs. The clock tree hung ``u_buffer3``'s
SRAM 9.6 ps ahead of its registers, where the aim is 20 ps (21.5 ps in the
trial), so its inputs needed more hold delay. The scan links took about 180
more.

The new scan pins share the south-west span with ``scan_en``, ``test_mode``
and ``core_rst_n`` (63 pins from 2 to 49.6 um). Every group keeps its span,
but the pin placer orders the AXI, AHB and stream pins anew within them for
the new netlist, as it did in the trial.

Not run on t25: the full sign-off, the GDS merge and the top testbench,
whose scan ports are still 20 bits wide. ``make own-checks``,
``make equiv-top``, ``make top_flat_timing``, the floorplan and scan check
and the early sign-off passed.
