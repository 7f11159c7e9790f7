Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that is known to
be bad, and had to stop with a FAIL line and a non-zero exit. It was then run
on the good input, where it had to pass. The good inputs are copies of the
builds of runs s23 (slice) and t21 (top), taken into
``/var/cache/mattagami-checks`` (``C`` below). Each bad input is an edited
copy in ``$C/bad``, and the checks were pointed at it through their make
variables (``CHECK_BUILD``, ``CHECK_SLICE``, ``CHECK_TOP``, ``CHECK_SLICE_DB``,
``CHECK_SDC_DIR``, ``RESET_X_FILES``, and ``TOP_BUILD`` and ``SLICE_SPEF_*``
for flat timing). The sign-off command was not run.

To repeat a run, you call the target from the repository with the folder of
the bad input, for example::

   make check-cells-slice CHECK_BUILD=$C/bad/cells_slice_slvt CHECK_SLICE=$C/bad/cells_slice_slvt
   make -o $C/bad/flat_hold/finish.odb top_flat_timing TOP_BUILD=$C/bad/flat_hold \
     SLICE_NETLIST=$C/fbc_slice/final.v SLICE_SPEF_SLOW=$C/bad/clocks_slice_skew/final.spef \
     SLICE_SPEF_FAST=$C/bad/clocks_slice_skew/final.spef

``-o`` keeps make from rebuilding the copied database. Every command and its
whole output is kept in ``$C/runs``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check (target)
     - Bad input
     - FAIL line
   * - slice utilization (``check-cells-slice``)
     - slice database with 4,193 unplaced DFFHQNx1 added, 10% of the core
     - ``FAIL slice utilization: 75.9 % (target 66 %, within 3 points)``
   * - slice utilization (``check_floorplan.py --level slice``)
     - the slice DEF with ``--tolerance 0.1``
     - ``FAIL utilization 65.9% is not within 0.1 points of 66.0%``
   * - SLVT share, slice
     - slice database, every second LVT cell swapped to its SLVT twin
     - ``FAIL SLVT share, slice fbc_slice: 61.97 % of 27569 cells (limit 32 %)``
   * - SLVT share, top (``check-cells-top``)
     - top database, the same swap
     - ``FAIL SLVT share, top level mattagami_fbc: 53.63 % of 62854 cells (limit 32 %)``
   * - SLVT share, all levels
     - slice netlist, every second LVT instance renamed to SLVT
     - ``FAIL SLVT share, all levels (4 slices counted): 42.14 % of 173130 cells (limit 32 %)``
   * - hold buffer share, slice
     - slice database with 3,402 HB1xp67 named ``hold_extra_*``
     - ``FAIL hold buffer share of cell area, slice fbc_slice: 8.00 % (limit under 7 %)``
   * - hold buffer share, top
     - top database with 6,811 such cells
     - ``FAIL hold buffer share of cell area, top level mattagami_fbc: 8.00 % (limit under 7 %)``
   * - hold buffer share, all levels
     - slice netlist, BUF and INV instances renamed ``hold*``
     - ``FAIL hold buffer share of cell area, all levels (4 slices counted): 12.64 % (limit under 7 %)``
   * - hold buffers found (new)
     - slice database, ``hold*`` renamed ``delay*`` and HB cells swapped to BUFx2
     - ``FAIL hold buffers found, slice fbc_slice: 0 by the name hold* or a master HB* (the level had hold repair)``
   * - insertion delay, slice (``check-clocks-slice``)
     - slice SPEF, R of net ``core_clk`` times 1,500
     - ``FAIL insertion delay, slice from its clock port, slow: 523.3 ps (limit 380 ps)``, fast 458.6 ps
   * - insertion delay, top (``check-clocks-top``)
     - slice SPEF, net ``clknet_0_core_clk`` R times 40 and C times 2
     - ``FAIL insertion delay, u_slice0 from core_clk, slow: 850.4 ps (limit 650 ps)`` and
       ``FAIL insertion delay inside u_slice0, slow: 543.7 ps (limit 380 ps)``, 438.7 ps at fast
   * - port register skew
     - the same run
     - ``FAIL port register skew, spine to u_slice0, slow: 338.5 ps over 276 pairs (limit 120 ps)``, fast 315.0 ps
   * - skew, slice
     - slice SPEF, leaf ``clknet_leaf_10__04668_`` R times 60 and C times 4
     - ``FAIL skew, slice from its clock port, slow: 137.3 ps (limit 60 ps)``, fast 138.2 ps
   * - skew, spine
     - top SPEF, leaf ``clknet_leaf_31_clock_slice018761`` the same
     - ``FAIL skew, spine from core_clk, slow: 171.0 ps (limit 60 ps)``, fast 174.3 ps
   * - clock-pin slew
     - copy of ``constraints`` with ``set_max_transition 20 -clock_path`` added
     - ``FAIL clock-pin slew of the tree, slow: 74.4 ps at clkbuf_leaf_0__04664_/A over 4886 pins (limit 20 ps)``
   * - SPEF annotation, slice (new)
     - slice SPEF with every 500th net dropped (58 nets)
     - ``FAIL SPEF annotation, slow: drivers with a load and no parasitics: 58, such as _22874_/Y``
   * - SPEF annotation, top (new)
     - top SPEF without the clock branch net ``clock_slice018761``
     - ``FAIL SPEF annotation of the top alone, slow: nets with a load and no parasitics: 1, such as clock_leaf018761/Y``
   * - flat timing, both modes (``top_flat_timing``)
     - the slice SPEF of the slice skew case, for both corners
     - ``flat timing: FAIL, func fast hold slack -94.8 ps`` and ``flat timing: FAIL, shift fast hold slack -94.8 ps``
   * - flat timing, annotation (new)
     - top SPEF with every 1,000th net dropped (65 nets)
     - ``flat timing: FAIL, 65 top-level nets without parasitics, such as pix1_tdata[101]``
   * - flat timing, annotation (new)
     - the slice SPEF with 58 nets dropped
     - ``flat timing: FAIL, 232 drivers with a load and without parasitics, such as u_slice0/_22874_/Y``
   * - flat timing, annotation (new)
     - a fast slice SPEF other than the slow one
     - ``flat timing: FAIL, the fast slice SPEF differs from the slow one, and its annotation would go uncounted``
   * - scan shift, slice
     - slice netlist, ``.SE`` of ``u_align.beat_data[0]`` tied to 0
     - ``FAIL chain 2: 98 of 201 bits wrong from cycle 1068 (out 0), expected 1068 flops, output follows after -1``
   * - scan shift, top
     - top netlist, ``.SE`` of ``u_buffer0.descriptor[0][0]`` tied to 0
     - ``FAIL chain 16: 427 of 427 bits wrong from cycle 5650 (out x), expected 5650 flops, output follows after -1``
   * - four-state reset (``reset-x``)
     - RTL copy, ``pk_valid`` in ``fbc_pack.v`` taken out of reset and loaded only when it or ``valid_s9`` is set
     - ``reset x: FAIL, 408 unknown outputs in 3906 checks`` (slice) and
       ``reset x: FAIL, 16836 unknown outputs in 55305 checks`` (top)
   * - floorplan, top (``check_floorplan.py --level top``)
     - top DEF, ``u_slice0`` 5.4 um higher and one hold buffer moved into the east channel
     - ``FAIL channel between u_slice0 and u_slice2 is 13.51 um wide, over 10.0 um`` and
       ``FAIL channel between u_slice1 and u_slice3 holds 1 cells``
   * - longest scan chain (``check_floorplan.py``, new)
     - top run t24's DEF, whose spine chains were not yet split, with
       ``--chains 20``, and a copy of the slice DEF whose nets move the last
       flop of chain 0 to the head of chain 1
     - ``FAIL longest scan chain holds 5787 flops, over 1069 (the slice's longest chain)`` (top) and
       ``FAIL longest scan chain holds 1070 flops, over 1069 (4274 flops in 4 balanced chains)`` (slice)
   * - floorplan, master without LEF (new)
     - top run t24's DEF without ``--lef`` for the slice
     - ``FAIL macros: master fbc_slice of u_slice0 has no LEF``
   * - CI gate, top (``ci_gate.py``)
     - ``finish.rpt`` with ``hold WNS fast: -3.2 ps``
     - ``FAIL hold WNS fast: -3.2, not listed in signoff/pending as flow_mattagami_fbc_hold_fast``
   * - CI gate, slice
     - ``13_final.rpt`` without its unconstrained-endpoints line
     - ``FAIL unconstrained endpoints: not in the report``
   * - CI gate, missing pending list (new)
     - top run t24's ``finish.rpt`` with ``--pending`` naming a file that does not exist
     - ``FAIL pending list /tmp/none is missing``
   * - unconstrained count, ``gate.tcl`` (new)
     - slice database without constraints, with the warning of ``check_setup`` reworded
     - ``gate: check_setup gave no count of unconstrained endpoints: Warning: Found 13406 endpoints without constraints.``
   * - ``own-checks``
     - the SLVT database of the slice, every other check on good inputs
     - ``own checks: FAIL: check-cells-slice``
   * - worst paths (``worst-paths``, new)
     - a copy of the sign-off folder of runs s24 and t24 with the top's
       ``timing/func/FF/hold.rpt`` cut after 30 lines
     - ``worst paths: FAIL, .../mattagami_fbc/timing/func/FF/hold.rpt: line 1:
       the last path has no slack line``
   * - constraints of the timing models (``build/fbc_slice/views.sdc``, new)
     - slice constraints with the clock's driving cell written as ``eval set_driving_cell``
     - ``build/bad_views/slice/views.sdc: a driving cell is left``
   * - LEF read-back (``build/handoff/checks/fbc_slice.lef.check``, new)
     - slice LEF without its ``VDD`` pin
     - ``FAIL LEF supply pins, power: none``
   * - Liberty read-back (``build/handoff/checks/fbc_slice_slow.lib.check``, new)
     - slice SS view with the timing groups of ``pix_valid`` taken out
     - ``FAIL Liberty ports with timing: 287 of 296 ports, untimed pix_valid, scan_en, test_mode, pk_bits[7], pk_bits[3] and 4 more, of them not listed pix_valid, listed but timed none``
   * - clock report (``clock-reports``, new)
     - slice SPEF, R of net ``core_clk`` times 1,500
     - ``FAIL insertion delay, slice from its clock port, slow: 523.3 ps (limit 380 ps)``, then
       ``clock-reports: FAIL, see build/bad_views/clk/clocks``, and no report written
   * - views against flat timing (``abstract-vs-flat``, new)
     - flat timing's slack table without the row of ``u_slice3/pix_data[7]``
     - ``abstract timing: FAIL, the two tables list different slice pins``
   * - spine utilization (``check_floorplan.py --level top``, new)
     - the release-1.0 top DEF, run t27, and a copy of it with every
       ``DECAPx10_ASAP7_75t_L`` swapped for ``BUFx16f_ASAP7_75t_L``, a cell
       of the same size
     - ``FAIL spine utilization 24.3% is outside 35 to 65%`` (run t27) and
       ``FAIL spine utilization 87.1% is outside 35 to 65%`` (the copy)
   * - SRAM columns, slice (``check-floorplan-slice``, new)
     - the release-1.1 slice DEF, run s27, whose four SRAMs stand in one column
     - ``FAIL SRAM columns: the 4 SRAMs stand at 1 x positions (32.744 um), not 2``
   * - SRAM columns, orientation (new)
     - copy of the run s27 DEF with the ``g_bank[1]`` SRAMs moved 18 um west
       (the two-column copy), and the ``g_bank[1]`` line SRAM set to FN
     - ``FAIL SRAM u_line_store.g_bank\[1\].u_line.u_mem is FN, not N``
   * - SRAM columns, banks (new)
     - copy of the run s27 DEF with both error SRAMs moved 18 um west
     - ``FAIL SRAM column at x 14.744 um holds bank 1 error, bank 0 error, not
       one line and one error SRAM of one bank``, and the same for the line
       SRAMs at 32.744 um
   * - SRAM columns, stacking (new)
     - the two-column copy with the ``g_bank[1]`` line SRAM 10 um lower
     - ``FAIL SRAM column at x 14.744 um: u_line_store.g_bank\[1\].u_error.u_mem
       and u_line_store.g_bank\[1\].u_line.u_mem overlap by 9.904 um in y``
   * - SRAM columns, missing SRAM (new)
     - the two-column copy without the ``g_bank[1]`` error SRAM
     - ``FAIL SRAM columns: found 3 SRAMs of masters fakeram_256x128 and
       fakeram_256x64, not 4``
   * - slice pin sides (``check-floorplan-slice``)
     - the two-column copy with ``scan_en`` moved to the east edge
     - ``FAIL pin scan_en is on the east edge, not west``
   * - die aspect, top (``check-floorplan-top``, new)
     - the release-1.1 top DEF, run t33, and a copy of it whose ``DIEAREA``
       has no width
     - ``FAIL die aspect 3.02 is over 1.20`` (run t33) and
       ``FAIL aspect: the die is 0.00 x 536.22 um`` (the copy)
   * - trunk branches (``check-clocks-top``, new)
     - the slice's SS clock report of run s27 with its largest register
       latency raised from 204.5 to 420.0 ps
     - ``FAIL trunk branch to u_slice1/core_clk, slow: 286.0 ps (share
       230.0 ps)``, and the same for the other three slices
   * - trunk branches, report (new)
     - no report, an empty one, one without its ``SRAMs`` line, one with
       ``---.-`` for the largest register latency, one with an added line, and
       ``CHECK_SLICE_CLOCK_REPORT`` empty
     - ``check_clocks: input .../clock_missing.rpt is missing or empty``,
       ``... gives no latency of the slice's SRAMs``, ``check_clocks: no
       figure for the latency of the registers in ... (got '---.-')``,
       ``check_clocks: unparsed line in ...`` and ``check_clocks:
       SLICE_CLOCK_REPORT is not set``
   * - power split (``power-split``, new)
     - release-1.2 top folder with the row of ``hold10000`` in
       ``power/instances.tsv`` cut after 60 characters, and a copy with only
       its total cut to ``6.56694``
     - ``power split: FAIL, .../instances.tsv line 113812: 4 fields, not 6``
       and ``... line 113812: internal, switching and leakage power do not
       add up to the total``
   * - power split, groups (new)
     - ``power/clocks.log`` without its ``GROUP`` lines, and
       ``instances.tsv`` without the row of ``clkbuf_0__014520_``
     - ``power split: FAIL, .../clocks.log has no GROUP clock lines`` and
       ``... names 1 GROUP clock instance(s) that .../instances.tsv lacks,
       such as clkbuf_0__014520_``
   * - power split, total (new)
     - limits file with ``macro_mw.fakeram7_64x256 = 2.0``, a folder without
       ``instances.tsv``, and a ``report.json`` without ``power_mw``
     - ``power split: FAIL, the split adds up to 185.089 mW, the sign-off
       total is 189.089 mW, a difference of -4.000 mW (limit 0.05 mW)``,
       ``... instances.tsv is missing`` and ``... gives no figure power_mw``
   * - worst paths at SS and FF (``worst-paths``, new)
     - copy of the release-1.2 sign-off folder (runs s31 and t47) with the
       slice's ``timing/func/FF/hold.rpt`` emptied, and the release's flat
       timing report without its two ``func fast`` sections
     - ``worst paths: FAIL, .../fbc_slice/timing/func/FF/hold.rpt: no path``
       and ``worst paths: FAIL, .../flat_no_fast.rpt: the section func fast
       setup is missing``
   * - spares present (``check_floorplan.py``, new)
     - the release-1.3 DEFs of runs s33 and t56, which have no spares
     - ``FAIL spares: the DEF holds none, and every level must carry them``,
       at both levels
   * - spare clusters and reach, slice (``check-floorplan-slice``, new)
     - trial layout with spares (run s34) without cluster ``spare_043`` and
       its net ``spare_043_low``
     - ``FAIL spares: clusters numbered 000 to 049 lack 043`` and ``FAIL
       spare reach: 182 cells lie over 20.0 um from a cluster's centre, the
       farthest 32.53 um (u_line_store_g_bank_1__u_line_u_mem_clock_buffer at
       (75.44, 127.03) um, nearest spare_029)``
   * - spare share (new)
     - trial layout with spares (run s34) without clusters ``spare_000`` to
       ``spare_019``
     - ``FAIL spare share 1.35% of the standard-cell area is outside 1.5 to
       3.0%``, with the numbering and reach lines
   * - spare mix and status (new)
     - trial layout with spares (run s34) without ``spare_007_xor2``, and
       with ``spare_009_buf`` PLACED
     - ``FAIL spares: spare_007 lacks xor2`` and ``FAIL spares:
       spare_009_buf is PLACED, not FIXED``
   * - spare tie, input (new)
     - trial layout with spares (run s34), ``spare_010_nand2_0/B`` moved from
       ``spare_010_low`` to net ``_10000_``
     - ``FAIL spare tie: spare_010_nand2_0/B is on _10000_, not
       spare_010_low``
   * - spare tie, open outputs and tie-low net (new)
     - the run s34 copy of the mix row, with ``spare_005_inv_0/Y`` added to
       ``_10000_`` and ``hold4696/A`` moved from ``_10000_`` to
       ``spare_006_low``
     - ``FAIL spare tie: output spare_005_inv_0/Y is on _10000_ with 1 more
       pin(s)`` and ``FAIL spare tie: spare_006_low also reaches 1 other
       pin(s), such as hold4696/A``
   * - spare flop clock, slice (new)
     - trial layout with spares (run s34), ``spare_020_dff/CLK`` moved from
       ``spare_020_low`` to the clock net ``clknet_leaf_0__04659_``
     - ``FAIL spare tie: spare_020_dff/CLK is on clknet_leaf_0__04659_, not
       spare_020_low`` and ``FAIL scan flops: spare spare_020_dff is off the
       chains with CLK on clknet_leaf_0__04659_, not on a tie-low net``
   * - scan flops on a chain (new)
     - trial layout with spares (run s34) with an ``SDFHx1`` named
       ``u_extra.q_reg`` added on no net
     - ``FAIL scan flops: 1 of 4325 are on no chain, such as u_extra.q_reg``
   * - spares in the register file's fence (``check-floorplan-top``, new)
     - trial layout with spares (run t57) without clusters ``spare_108`` and
       ``spare_109``
     - ``FAIL spares: fence registers holds 1 cluster(s), under 2``, with
       ``FAIL spares: clusters numbered 000 to 120 lack 108, 109``
   * - spare flop by fence, spare groups (new)
     - trial layout with spares (run t57) with ``spare_096_dff`` (fence
       ``port_lane0``) swapped to ``SDFHx1``, and the cells of ``spare_107``
       taken out of group ``registers``
     - ``FAIL spares: spare_096_dff is SDFHx1_ASAP7_75t_L, not
       SDFLx1_ASAP7_75t_L`` and ``FAIL spares: 16 cells of spare_107 lie in a
       fence other than their group's, such as spare_107_and2 (in fence
       registers, in no group)``
   * - spare flop clock, top (new)
     - trial layout with spares (run t57), ``spare_107_dff/CLK`` moved to the
       clock net ``clknet_leaf_0__014521_``
     - ``FAIL spare tie: spare_107_dff/CLK is on clknet_leaf_0__014521_, not
       spare_107_low`` and ``FAIL scan flops: spare spare_107_dff is off the
       chains with CLK on clknet_leaf_0__014521_, not on a tie-low net``
   * - base-layer fingerprint, slice (``check-base-slice``, new)
     - trial layout with spares (run s34) with ``hold4120`` moved one site
       (0.054 um) east, and the copy without ``spare_043``
     - ``FAIL standard cells: the count of 26055 is kept, but a name, master,
       status, origin or orientation differs (SHA-256 d181e524c2f26cd6, the
       base has 71abc429482e21f9)`` and ``FAIL spares: 784, the base has
       800``
   * - base-layer fingerprint, top (``check-base-top``, new)
     - trial layout with spares (run t57) with ``rebuffer4413`` moved one
       site east
     - ``FAIL standard cells: the count of 52231 is kept, but a name, master,
       status, origin or orientation differs (SHA-256 6bb2aba03fe8421d, the
       base has a5dd5bcc5f67850a)``
   * - base-layer fingerprint, inputs (new)
     - no fingerprint file, a DEF without ``COMPONENTS``, one with a
       component's origin cut to one number, one cut at 15 MB (after the
       components) and one at 2 MB (inside them), and a fingerprint file with
       its ``spare`` line cut short
     - ``FAIL fingerprint file eco/fbc_slice.base.txt is missing``, ``FAIL
       no COMPONENTS section``, ``FAIL line 43682: unparsed placement of
       hold4120: ...``, ``FAIL no END DESIGN line, so the file may be cut
       short``, ``FAIL the COMPONENTS section has no END`` and ``FAIL
       .../cut_line.base.txt line 8: unparsed: spare 800 2aa304ef8bb47d624639``

On the good copies every check passed: ``own-checks`` ended with ``own checks:
PASS``, flat timing with ``flat timing: PASS`` in both modes (setup
+35.6 ps at SS and hold +4.9 ps at FF in func, +561.2 ps and +4.9 ps in
shift), the
floorplan check with ``check_floorplan: PASS`` at both levels (both channels
8.11 um wide and empty), and the CI gate with ``ci_gate: PASS`` at both
levels. Each annotation count found no driver with a load and without
parasitics. The drivers that it lists and that drive nothing (70 ``CON``
outputs of full adders in a slice, 336 in the flat design) are left out.
The reworded-warning run of ``gate.tcl`` before the change printed
``gate: unconstrained endpoints: 0``, and the unchanged warning gives 13406.

The hand-off checks (the last five rows) were run later, in a worktree
whose ``build/`` held copies of slice run s24 and top run t24, with each bad
input in ``build/bad_views``. The targets were pointed at it
through ``HANDOFF``, ``SLICE``, ``SLICE_SDC`` and ``CHECK_SLICE``, for
example::

   make build/bad_views/checks/fbc_slice.lef.check HANDOFF=build/bad_views
   make build/bad_views/clk/fbc_slice/fbc_slice.clock.rpt HANDOFF=build/bad_views/clk \
     CHECK_SLICE=build/bad_views/slice_skew

The comparison with flat timing was run as the script
``scripts/abstract_timing.tcl`` in the router, with ``TOP_BUILD`` set to
``build/bad_views/top`` and the libraries that make exports, since its make
target would run flat timing again in the folder that ``TOP_BUILD`` names.
On the good inputs ``make handoff`` ended with ``handoff: views, read-back
checks and clock reports of both levels in build/handoff``, every read-back
line was a PASS (runs/handoff_checks.txt), and ``own-checks`` ended with
``own checks: PASS`` after the changes below.

The spine utilization check was run on the release-1.0 top DEF, run t27,
with the slice LEF that the run read (its hash is the one in the run's
stamps). ``$T`` below is the folder of run t27's build and ``$S`` that of
slice run s26::

   python3 scripts/check_floorplan.py --level top --def $T/final.def --lef $S/fbc_slice.lef

Its spine lines were::

   check_floorplan: spine x 51.624 to 166.104 um, y 1.080 to 570.240 um, 65157.4 um2
   check_floorplan: spine cells 9607.5 um2, SRAMs 6224.4 um2 (4 fakeram7_64x256)
   FAIL spine utilization 24.3% is outside 35 to 65%
   check_floorplan: FAIL (1)

Every other line of that run passed, as before the change. A sum over the
DEF's components with ``awk``, of the cells that lie wholly inside the
spine, gave 24.26%. The placed DEF of the same run gives 23.3%. The check
passed (40.0%, ``check_floorplan: PASS``) on a copy of the run's DEF with
every fourth ``DECAPx10_ASAP7_75t_L`` swapped for ``BUFx16f_ASAP7_75t_L``.
That run and those of the copies below were made with ``--no-chains``.
Copies without ``ROW`` lines, with the west slices under another master name
and with the slices moved to overlap gave ``FAIL spine utilization: no rows
in the DEF``, ``FAIL spine utilization: found 0 west and 2 east slices of
master fbc_slice`` and ``FAIL spine utilization: the spine between the
slices is empty``. The floorplan check of the slice's DEF printed the same
lines as before the change.

Release 1.1 against the next floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks of the two-column slice, of the top's aspect and of the trunk
branches were run on the release-1.1 build, slice run s27 and top run t33,
in a worktree whose ``build/`` held that build. The layout of the next
floorplan was not available to these runs. The passes on it, runs s29 and
t36, are given under *The two-column layout* below. Each edited copy was written to a scratch folder outside the repository
(``$B`` below). The two floorplan targets were run alone, as the CI's
arguments give them::

   make check-floorplan-slice THREADS=4
   make check-floorplan-top THREADS=4

The slice check printed the one column it found and failed::

   check_floorplan: SRAM column at x 32.744 um: u_line_store.g_bank\[1\].u_error.u_mem (bank 1 error), u_line_store.g_bank\[1\].u_line.u_mem (bank 1 line), u_line_store.g_bank\[0\].u_line.u_mem (bank 0 line), u_line_store.g_bank\[0\].u_error.u_mem (bank 0 error)
   FAIL SRAM columns: the 4 SRAMs stand at 1 x positions (32.744 um), not 2
   check_floorplan: FAIL (1)

The top check failed on the aspect alone, and printed the spine as before::

   check_floorplan: die aspect 3.02 (177.55 x 536.22 um)
   FAIL die aspect 3.02 is over 1.20
   check_floorplan: spine x 51.624 to 125.928 um, y 1.080 to 535.152 um, 39683.7 um2
   check_floorplan: spine cells 9886.3 um2, SRAMs 6224.4 um2 (4 fakeram7_64x256)
   pass spine utilization 40.6% (35 to 65%)
   check_floorplan: FAIL (1)

Every other line of both runs passed. With ``OWN_CHECKS`` set to the two
targets, ``own-checks`` ended with ``own checks: FAIL: check-floorplan-slice
check-floorplan-top``. The column lines passed on the two-column copy::

   check_floorplan: SRAM column at x 14.744 um: u_line_store.g_bank\[1\].u_error.u_mem (bank 1 error), u_line_store.g_bank\[1\].u_line.u_mem (bank 1 line)
   check_floorplan: SRAM column at x 32.744 um: u_line_store.g_bank\[0\].u_line.u_mem (bank 0 line), u_line_store.g_bank\[0\].u_error.u_mem (bank 0 error)
   pass SRAM column at x 14.744 um holds bank 1, error below line, 0.096 um apart
   pass SRAM column at x 32.744 um holds bank 0, line below error, 0.240 um apart
   pass SRAM columns at x 14.744, 32.744 um hold banks 1 and 0

That copy still failed as a whole, because the moved SRAMs lie over placed
cells (``FAIL keep-out of u_line_store.g_bank\[1\].u_line.u_mem holds 6102
cells``). The aspect passed (``pass die aspect 1.00 (limit 1.20)``, then
``check_floorplan: PASS``) on a copy of the run t33 DEF with its ``DIEAREA``
widened to 536.22 um. The copies were checked with the same command as the
release DEFs, for example::

   python3 scripts/check_floorplan.py --level slice --def $B/slice_two_columns.def
   python3 scripts/check_floorplan.py --level top --def $B/top_square.def \
     --lef build/fbc_slice/fbc_slice.lef --no-chains

The clock check ran at both corners on the release-1.1 build and passed
(``make check-clocks-top THREADS=4``, 17 seconds). At SS it printed::

   clocks: build/fbc_slice/fbc_slice_slow.clock.rpt gives the slice's largest latency, 204.5 ps at its registers
   clocks: trunk share 650 - 204.5 = 445.5 ps
   clocks: slice clock pins from core_clk, slow: u_slice0 249.8, u_slice1 286.0, u_slice2 242.3, u_slice3 269.3 ps, spread 43.7 ps, trunk share 445.5 ps
   PASS trunk branch to u_slice0/core_clk, slow: 249.8 ps (share 445.5 ps)
   PASS trunk branch to u_slice1/core_clk, slow: 286.0 ps (share 445.5 ps)
   PASS trunk branch to u_slice2/core_clk, slow: 242.3 ps (share 445.5 ps)
   PASS trunk branch to u_slice3/core_clk, slow: 269.3 ps (share 445.5 ps)
   check_clocks: all items passed at slow

The bad reports were given at SS alone, each with a log folder of its own::

   make check-clocks-top THREADS=4 CHECK_CORNERS=slow CHECK_BUILD=$B/h_clock_420 \
     CHECK_SLICE_CLOCK_REPORT=$B/clock_420.rpt

With the report at 420.0 ps the share fell to 230.0 ps, all four branches
failed and the run ended with ``check_clocks: 4 item(s) failed at slow``.
Each of the other bad reports stopped the run before the netlists were read,
with a non-zero exit. The table compares the scripts before and after the
change on the release-1.1 build. The scripts before the change were run from
copies of their committed versions, with the same arguments.

.. list-table::
   :header-rows: 1

   * - Check, release-1.1 build
     - Before the change
     - After the change
   * - ``check_floorplan.py --level slice``
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``, SRAM columns
   * - ``check_floorplan.py --level top``
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``, die aspect 3.02
   * - ``check_clocks.tcl``, top, SS
     - ``check_clocks: all items passed at slow``
     - the same, with four trunk branches of 242.3 to 286.0 ps against 445.5 ps

Power split of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``power-split`` was run on a copy of the release-1.2 sign-off folder
(``$RELEASE`` below), slice run s31 and top run t47, with the limits file of
the checkout (its SRAM figure is the one of commit e9f8b3c, which the release
was built from)::

   make power-split PATHS_SIGNOFF=$RELEASE/signoff \
     PATHS_TITLE="release 1.2, slice run s31 and top run t47"

Each bad copy was made in a scratch folder outside the repository (``$B``
below), with the files that it leaves as they were linked to the release
folder, and was run with its own output folder, for example::

   make power-split PATHS_SIGNOFF=$B/cut_fields PATHS_OUT=$B/cut_fields/out

Every bad copy stopped with a FAIL line, a non-zero exit and no table
written. On the release folder the split passed in about one second::

   line                                         cells        mW     share
   clock network (GROUP clock)                    975     6.971    3.69 %
   sequential (GROUP sequential)                12935    11.934    6.31 %
   combinational (other standard cells)        126860     8.785    4.65 %
     hold buffers, in combinational              8832     0.768    0.41 %  estimate, see below
   macros                                           8   161.399   85.36 %
     fakeram7_64x256, Liberty                       4    12.694    6.71 %
     fakeram7_64x256, power.macro_mw                4    12.000    6.35 %  3.000 mW each
     fbc_slice, own run                             4   136.705   72.30 %  34.176 mW each
   total                                       140778   189.089  100.00 %

   sign-off power_mw 189.089 mW, difference +0.000 mW (limit 0.05 mW)
   power split: PASS, 189.089 mW against the sign-off's 189.089 mW, table in build/paths/power_split.txt

The top's instance table sums to 40.384 mW and gives the four slices 0 mW,
because the slice's Liberty view states no power. The sign-off counts each
slice with the total of its own run (34.176 mW in s31's ``report.json``) and
adds ``power.macro_mw`` for each ``fakeram7_64x256`` from the limits file.
The four lines agree with the figures ``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw`` in the top's ``report.json`` to every digit printed,
in a separate sum over the same files. The script does not read those
figures. The sign-off's sequential
group also lists the SRAMs and the slices, and the script counts them with
the macros, as the sign-off's figures do.

The kit's Liberty view of ``fakeram7_64x256`` states power (3.17 mW an
SRAM on this activity), and the sign-off adds the 3.0 mW estimate of the
limits file to it, so both count in the total. The slice's SRAMs are
counted the same way inside its 34.176 mW (12.737 mW from Liberty and 8 mW
of estimates). The hold-buffer line is an estimate: it sums the buffers'
own rows of the instance table, and the load that they add to their
drivers' nets is counted with the drivers.

Changes
-------

``check_cells.tcl`` now fails a level that had hold repair
(``CHECK_HOLD_REPAIR=yes`` in ``checks.mk``, both levels) when no hold
buffer is found, at the slice, the top and the slice netlist counted in the
top. ``count_unconstrained`` in ``gate.tcl`` stops on non-empty text that
names no count. ``check_clocks.tcl`` and ``flat_timing.tcl`` fail on any
driver with a load and without parasitics, and on any partly annotated one.
The annotation report counts the first corner alone, which is why flat
timing requires the same slice SPEF at both corners.

The annotation is counted twice at the top. Once the slices' SPEFs are read,
a net that crosses a slice's edge counts as annotated by its part inside the
slice: with the clock branch to ``u_slice0`` dropped from the top SPEF, the
count after the slices were read still gave ``PASS SPEF annotation, slow:
drivers with a load and no parasitics: 0``. The top's own SPEF is therefore
counted alone first, with the drivers inside the slices left out, and each
slice output pin whose driver has no parasitics there is counted as a top
net that lacks them.

``check_cells.tcl``, ``check_clocks.tcl``, ``scan_chains.tcl`` and the new
``check_views.tcl`` take their result line and their input checks from
``scripts/check_common.tcl``. ``check_clocks.tcl`` now also reports the mean
latency of each group, the tree's cells by type and its depth for each part
of the level, and the worst transition on the tree, the last whether or not
an SDC limits it.

``check_floorplan.py`` checks the channel between the north and south slice
of each side at the top (at most 10 um, ``--channel``) and that it holds no
cells. The spine abuts the slices and holds logic, so the plan has no plain
channel between a slice and the spine. The ``signoff`` recipe now runs every
step, lists the failed ones in ``build/signoff/failed_steps``, and fails at
the end. It was not run because it calls the sign-off command. A copy of the
recipe in ``$C/bad/signoff_recipe``, with each step replaced by ``false`` or
``true``, ran all four steps and printed ``sign-off steps: FAIL in fbc_slice
top_flat_timing``.

``check_floorplan.py`` now checks the spine's utilization at the top. The
spine is the rectangle from the east edge of the west slices to the west
edge of the east slices, over the full height of the core that the rows
give. The slices are found by their master, ``fbc_slice``. Every placed
standard cell except fillers and decaps counts by the part of its outline
inside the spine, tap cells included, and so does every other macro (the
four burst-buffer SRAMs). The share must lie between 35% and 65%. Below
35% the spine is mostly empty die that the area budget pays for. Above 65%
the cells exceed the density that the flow places at (0.65), which leaves
the SRAM pins no room for their hold buffers. The check fails when it finds
no rows, no slice on one side or no space between the slices.

``check_floorplan.py`` now checks the slice's SRAMs against the two-column
floorplan. The SRAMs are found by their masters, ``fakeram_256x128`` for the
line SRAMs and ``fakeram_256x64`` for the error SRAMs, and the bank by the
``g_bank`` index in the instance name. The four must stand at exactly two x
positions, with one line and one error SRAM of one bank in each column, the
two banks in different columns, and no overlap in y within a column. Every
SRAM must be N, so that its pins face the spine edge. At the top, the die's
longer side may be at most 1.2 times its shorter side, because a chip
floorplan takes a nearly square block more easily. Each check fails when it
finds other than four SRAMs, a name without a bank, or a die without width
or height.

``check_clocks.tcl`` now judges the top's trunk at SS. Each branch, from the
``core_clk`` port to a slice's clock pin, must stay within 650 ps less the
largest latency in the slice's SS clock report, the one written with the
hand-off views. ``check-clocks-top`` passes the report's path in
``SLICE_CLOCK_REPORT``, set from ``CHECK_SLICE_CLOCK_REPORT``. The report is
read before the netlists, and a missing or empty report, a line that does
not parse, or a report without both its ``registers`` and ``SRAMs`` figures
stops the check. The latency of a clock pin is taken where the check already
took it, at the first cells on the slice's clock net, so it includes the
short wire from the pin to them, which the slice's report counts too.

``own-checks`` now starts with ``check-floorplan-slice`` and
``check-floorplan-top``, which run ``check_floorplan.py`` with the arguments
of ``ci_slice_flow`` and ``ci_top_flow``, so the sign-off log shows the
spine utilization and the die aspect. The CI rules are unchanged.

Not checked
-----------

No SDC of the project sets ``set_max_transition -clock_path``, and the
specification gives no clock slew limit, so ``check-clocks-*`` prints ``SKIP
clock-pin slew`` and passes. The slew code ran for the first time on the
bad constraints above. Static IR drop (0.5% in a slice, 1.5% at the top) is
checked by the sign-off IR check alone, from ``signoff/*.limits.toml``. No
project script checks it. The gate change in ``gate.tcl`` was not run inside
a final stage, only through the harness ``$C/bad/gate_reworded.tcl``, which
sources it. ``lanes-check`` writes to a fixed folder under ``build`` and was
left out of the ``own-checks`` runs. The reset check read the RTL of the
working tree, which held uncommitted edits to ``rtl/spine/fbc_regs.v``.

The release-1.0 layout fails the spine utilization check at 24.3%, so
``ci_top_flow`` would stop at ``check_floorplan.py`` on it. On the layout of
run t31, the one-column floorplan, the check passed at 40.6%
(runs/top_floorplan.rst).

The release-1.1 layout fails the SRAM column check and the aspect check, so
``own-checks``, and with it ``make signoff``, and the floorplan step of
``ci_slice_flow`` and ``ci_top_flow`` fail on it until the two-column slice
and the nearly square top are built. The new checks were not run on that
layout, and ``make signoff`` was not run. The trunk check judges SS alone,
and the fast corner prints no trunk lines.

The power split reads the SRAM estimate from the checkout's
``signoff/mattagami_fbc.limits.toml``, because the sign-off folder does not
record it. Another figure there shows only as a difference from the total.
The instance table has no closing line, so a copy that lost whole rows is
caught only by the total, when those rows carry more than 0.05 mW. The
split was not run on a build of the current checkout, and ``make signoff``
was not run.

The two-column layout
~~~~~~~~~~~~~~~~~~~~~

The same checks were run on the routed slice of run s29 and top of run t36,
in the main build, before their sign-off::

   python3 scripts/check_floorplan.py --level slice --def build/fbc_slice/final.def
   python3 scripts/check_floorplan.py --level top --def build/mattagami_fbc/final.def --lef build/fbc_slice/fbc_slice.lef
   make check-clocks-top THREADS=4

::

   check_floorplan: SRAM column at x 47.290 um: u_line_store.g_bank\[0\].u_line.u_mem (bank 0 line), u_line_store.g_bank\[0\].u_error.u_mem (bank 0 error)
   check_floorplan: SRAM column at x 78.050 um: u_line_store.g_bank\[1\].u_error.u_mem (bank 1 error), u_line_store.g_bank\[1\].u_line.u_mem (bank 1 line)
   check_floorplan: PASS
   check_floorplan: die aspect 1.05 (298.51 x 283.50 um)
   pass spine utilization 50.5% (35 to 65%)
   check_floorplan: PASS
   clocks: trunk share 650 - 194.9 = 455.1 ps
   clocks: slice clock pins from core_clk, slow: u_slice0 164.7, u_slice1 166.7, u_slice2 165.4, u_slice3 181.0 ps, spread 16.3 ps, trunk share 455.1 ps
   PASS trunk branch to u_slice3/core_clk, slow: 181.0 ps (share 455.1 ps)

The release run gives the same checks through ``make signoff``, in
runs/release_checks.txt.

Spare cells and the base-layer fingerprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From this release both levels carry spare clusters for metal-only ECOs, and
``check_floorplan.py`` checks them at each level. Every cluster
``spare_NNN`` must hold its 16 cells with the right masters, FIXED, with
``SDFLx1`` as its flop in a port lane's fence and ``SDFHx1`` elsewhere, and
in the group of the fence that it lies in. The spares must take 1.5 to 3% of
the standard-cell area (fill, decap, taps and macros left out), every other
standard cell must lie within 20 um of a cluster's centre, and the register
file's fence must hold at least two clusters. Each cluster's net
``spare_NNN_low`` must reach every input of the cluster and nothing else,
and every other output must be open. The check also requires every ``SDF*``
flop of the level to be on a scan chain, except a spare flop whose ``CLK``
is on a net driven by a tie-low cell.

``scripts/base_fingerprint.py`` hashes every component of a final DEF, with
its master, status, origin and orientation, in name order, and gives the
count and SHA-256 of each kind as well. ``make base-fingerprint`` writes
``eco/fbc_slice.base.txt`` and ``eco/mattagami_fbc.base.txt``, and
``check-base-slice`` and ``check-base-top`` compare the final DEFs with them.

The checks ran on the trial layout with spares, slice run s34 and top run
t57, copied into a scratch folder outside the repository (``$B`` below)
that the worktree's ``build`` pointed to. The release-1.3 DEFs, runs s33 and
t56, were read where the release keeps them. The fingerprint files were
written to ``$B/eco``::

   make check-floorplan-slice check-floorplan-top
   make base-fingerprint check-base-slice check-base-top ECO_DIR=$B/eco

Each bad input is a copy of a run's DEF, edited by a script in ``$B/bad``,
and was run as the make target runs it, for example::

   python3 scripts/check_floorplan.py --level slice --def $B/bad/slice_no_043.def
   make check-base-top ECO_DIR=$B/eco CHECK_TOP=$B/bad/top_moved_site

The slice passed every line. The top failed on the reach of its spares
alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run s34
     - Top, run t57
   * - clusters
     - 50 (800 cells)
     - 121 (1,936 cells)
   * - clusters by fence
     - 50, the slice has no fences
     - 102 outside the fences, 4 in each of ``port_lane0`` to
       ``port_lane3``, 0 in ``port_reset``, 3 in ``registers``
   * - spare share of the standard-cell area
     - 2.23% (83.1 of 3,723.4 um2)
     - 2.27% (201.1 of 8,870.2 um2)
   * - farthest cell from a cluster's centre
     - 15.29 um (``hold4120``)
     - 75.45 um (``rebuffer4413``), 56 cells over 20 um
   * - spare inputs on their tie-low net, outputs open
     - 1,650 and 750
     - 3,993 and 1,815
   * - scan flops on a chain
     - 4,274 of 4,324, the 50 spare flops off with ``CLK`` tied low
     - 12,917 of 13,038, the 121 spare flops off with ``CLK`` tied low
   * - components fingerprinted
     - 53,165: 26,055 standard cells, 800 spares, 10,895 fill, 13,304
       decap, 2,107 taps, 4 macros
     - 139,105: 52,231 standard cells, 1,936 spares, 24,691 fill, 54,866
       decap, 5,373 taps, 8 macros
   * - result
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``

The slice's spare lines were::

   pass spare mix: 50 clusters of 16 cells, each complete and FIXED, flops by fence
   check_floorplan: spare clusters by fence: outside the fences 50
   check_floorplan: spares 83.1 um2 in 800 cells, standard cells 3723.4 um2
   pass spare share 2.23% of the standard-cell area (1.5 to 3.0%)
   pass spare reach: farthest cell 15.29 um from a cluster's centre, limit 20.0 um (hold4120 at (75.65, 110.83) um, nearest spare_043)
   pass spare tie: 1650 inputs on their cluster's tie-low net, which holds nothing else, 750 outputs open
   pass scan flops: 4274 of 4324 on a chain, 50 spare flops off the chains with CLK tied low

and the top's reach line::

   FAIL spare reach: 56 cells lie over 20.0 um from a cluster's centre, the farthest 75.45 um (rebuffer4413 at (15.96, 2.83) um, nearest spare_114)

Thirteen of the 56 cells are buffers of the placement stage's repair
(``rebuffer4409`` to ``rebuffer4436`` and ``max_length5658``) in the strip
south of the west slices, 16 to 57 um from the die's west edge, 35.25 to
75.45 um from the nearest cluster. The other 43, mostly the input buffers
``input5169`` to ``input5278`` at the north edge near x = 170 um, lie 20.01
to 21.09 um away. All but three of the 56 (``hold8842``, ``hold14252`` and
``load_slew5780``, added later) are in run t57's placed DEF already. The
placement stage inserts the spares before it buffers the ports and repairs
the design, so the spreading, which stopped at 15.8 um, did not see these
cells. The top does not pass until the flow reaches them. The standard-cell
area that the check sums for the slice is the 3,723.4 um2 of the final
report, and a brute-force distance over every cell and cluster gave the same
farthest cells at both levels. A sum outside Python, with ``awk`` and
``sha256sum`` over the sorted component lines, gave the same fingerprints.

``check-base-slice`` and ``check-base-top`` passed on the unedited DEFs.
``check-base-slice`` also passed on the copy with ``spare_010_nand2_0/B``
moved to another net, because that edit changes metal alone. ``own-checks`` with ``OWN_CHECKS`` set to the four
new targets ended with ``own checks: FAIL: check-floorplan-top``.

.. list-table::
   :header-rows: 1

   * - ``check_floorplan.py`` on
     - Before the change
     - After the change
   * - release 1.3, slice run s33
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``, no spares
   * - release 1.3, top run t56
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``, no spares
   * - trial layout with spares, slice run s34
     - ``check_floorplan: PASS``
     - ``check_floorplan: PASS``
   * - trial layout with spares, top run t57
     - ``check_floorplan: PASS``
     - ``check_floorplan: FAIL (1)``, spare reach

Note that the rules give the number of clusters as a range, not a count. A
copy of run s34 without its last cluster, ``spare_049``, passed
``check_floorplan.py`` (2.19%, farthest cell 15.29 um), because no number
is missing and the others still reach every cell. Only the fingerprint
catches that loss. Until the fingerprint files were committed,
``check-base-slice`` and ``check-base-top``, and with them ``own-checks``
and ``make signoff``, failed with ``FAIL fingerprint file
eco/fbc_slice.base.txt is missing``.

The fingerprint holds the components alone. The die area, rows, pins and
the power grid are not in it, and a failing kind is named without the cell
that changed, which a comparison of the two DEFs gives. The kind is taken
from the instance name and the master's name, without the LEF. The reach is
measured to the nearest cluster of any fence. Fence ``port_reset`` holds
no cluster, and its cells are reached from clusters outside it. The fence
and status rules are checked for the spares alone.

In release 1.4 (runs s37 and t62, ``make signoff`` from a clean clone of
commit 8a70280) every spare check passed at both levels: 44 clusters and
1.99% in the slice, 130 clusters and 2.43% at the top, the farthest cell
16.14 and 15.68 um from a cluster. ``check-base-slice`` and
``check-base-top`` matched the fingerprints, which were taken from another
clean build of the same flow (runs/release_checks.txt).
