Cells of each unit (synthesis of 2026-12-24)
============================================

The specification gave only the totals of the slice and of the top. To see
where the cells go, every RTL unit was synthesized on its own on 2026-12-24
with the project's synthesis script (``tools/synth.tcl``, through the
``synthesize`` call of ``tools/tools.mk``). Each unit was the top module,
with the SS libraries and the don't-use list that the Makefile gives the
levels. The slice units were read with the slice's sources and its SRAM
views, and the spine units with ``rtl/common`` and ``rtl/spine`` and the
burst-buffer SRAM view. ``rtl/spine/fbc_regs.v`` came from the working tree,
which holds an AHB transfer that arrives while the register file is still in
reset.

``fbc_slice`` and ``mattagami_fbc`` were synthesized as the Makefile does,
each with its own ``func`` constraints, and the top with the slice as a
hardened block by its slow view (``build/fbc_slice/fbc_slice_slow.lib``,
run s23). The units' ports have no constraints of their own, so each unit
got a copy of the slice's clock settings with ``core_clk`` at 900 ps on its
``clk`` port and 300 ps taken outside the unit at every input and output.
``fbc_regs`` got both clocks, the top's AHB budgets, 300 ps at its core
ports and the top's bounds between the clocks.

Cells and cell area count standard cells only. The SRAMs (four in
``fbc_line_store`` and in the slice, one in each burst buffer) and the four
slices at the top are left out. Flops are the registers of the netlist,
before the scan swap. ``fbc_event_gray`` and ``fbc_gray_watch`` were
synthesized at their default width of 3. Inside ``fbc_regs`` one of each is
8 bits wide, and ``fbc_regs`` counts all twelve at their own widths.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Instances
     - Cells each
     - Flops each
     - Cell area each (um²)
   * - slice
     - ``fbc_align``
     - 1
     - 674
     - 303
     - 109.1
   * - slice
     - ``fbc_line_store``
     - 1
     - 1,566
     - 427
     - 243.7
   * - slice
     - ``fbc_predict``
     - 1
     - 12,460
     - 1,710
     - 1,643.6
   * - slice
     - ``fbc_rate``
     - 1
     - 428
     - 132
     - 68.6
   * - slice
     - ``fbc_quant``
     - 1
     - 6,101
     - 1,438
     - 838.6
   * - slice
     - ``fbc_pack``
     - 1
     - 861
     - 264
     - 131.2
   * - slice
     - sum of the units
     -
     - 22,090
     - 4,274
     - 3,034.8
   * - slice
     - ``fbc_slice``, whole
     -
     - 21,070
     - 4,274
     - 2,939.8
   * - spine
     - ``fbc_stream_slice``
     - 4
     - 668
     - 263
     - 104.8
   * - spine
     - ``fbc_frame_ctrl``
     - 1
     - 1,694
     - 636
     - 257.9
   * - spine
     - ``fbc_spine_port``
     - 4
     - 1,143
     - 570
     - 191.5
   * - spine
     - ``fbc_burst_buffer``
     - 4
     - 6,339
     - 1,697
     - 979.7
   * - spine
     - ``fbc_merge``
     - 1
     - 622
     - 19
     - 81.1
   * - spine
     - ``fbc_axi_writer``
     - 1
     - 5,675
     - 1,785
     - 867.4
   * - spine
     - ``fbc_regs``
     - 1
     - 1,018
     - 357
     - 163.5
   * - spine, in ``fbc_regs``
     - ``fbc_event_gray``
     - 6
     - 20
     - 6
     - 2.9
   * - spine, in ``fbc_regs``
     - ``fbc_gray_watch``
     - 6
     - 33
     - 12
     - 5.3
   * - spine
     - sum of the units times their instances
     -
     - 41,609
     - 12,917
     - 6,473.9
   * - spine
     - ``mattagami_fbc``, whole, slices as boxes
     -
     - 41,273
     - 12,935
     - 6,472.5

The whole levels' logs give the totals with the macros counted as cells.
For the slice, four SRAMs:

::

    cells 21074
    registers 4274
    area 7067.575

and for the top, four slices and four SRAMs:

::

    cells 41281
    registers 12935
    area 44151.231

Unit by unit against the whole
------------------------------

Counts taken unit by unit differ a little from the synthesis of the whole
level, because logic at the unit boundaries is not shared. Each unit keeps
every output and cannot take in a constant or an unused bit from its
neighbour. The slice's units add up to 1,020 cells (4.8%) more than the
whole slice, with the same 4,274 flops. The spine's units add up to
336 cells (0.8%) more than the whole top. The top's 18 more flops are the
nine reset synchronizers in ``rtl/mattagami_fbc.v``, which belong to no
unit.

The budget taken at a unit's ports matters too. ``fbc_quant`` misses its
900 ps clock by 129 ps on the synthesis estimate, from its ``mode`` input,
which the slice drives straight from a register of ``fbc_rate``. Run again
with 100 ps outside each port in place of 300 ps, it gives 5,205 cells
instead of 6,101, and ``fbc_predict`` gives 12,431 instead of 12,460. The
unit figures therefore show where the cells lie, and the whole levels give
the sizes.

The top's size against run t21
------------------------------

The top of run t21 was synthesized before the change to
``rtl/spine/fbc_regs.v`` (``build/mattagami_fbc/synth.log``).

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Flops
   * - run t21, committed ``fbc_regs.v``
     - 41,252
     - 12,926
   * - working tree, 2026-12-24
     - 41,273
     - 12,935

The nine flops are those that hold the early AHB transfer. The whole slice
gave 21,070 cells again, the count of run s23 in runs/signoff.csv.

Not checked
-----------

The units were not laid out, and their timing was not judged beyond the
synthesis estimate. Besides ``fbc_quant``, ``fbc_regs`` misses its clock by
47 ps on that estimate with the budgets above. No equivalence check was run
on the unit netlists.
