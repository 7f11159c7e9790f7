# Mattagami-FBC

Mattagami-FBC is a fixed-rate frame-buffer compressor for the display path
of a mobile SoC, built from RTL to GDS in ASAP7 at 1.11 GHz. It takes the
GPU's rendered frame as four 128-bit AXI4-Stream stripes of RGBA8888 pixels,
codes each 64x1-pixel tile to exactly 128 or 96 bytes, and writes the tiles
through one 256-bit AXI4 write master at linear addresses. Four hardened
slice partitions (`fbc_slice`, one a stripe) do the coding; the top
(`mattagami_fbc`) holds the spine with the burst buffers, the merge, the AXI
master and the AHB-Lite register file.

![Top layout of release 1.4.1: four slices and the burst-buffer SRAMs in blue, cell density in green, spare cells in red, the spares that the ID word uses in cyan](runs/mattagami_fbc.png)

## Release 1.4.1

Release 1.4.1 is release 1.4 with one metal-only change on the top: the
word at 0x28 is now `ID`, which reads 0x4642_0101 and ignores writes. One
`make signoff` from a clean clone of commit f1f47fe rebuilds release 1.4,
which gives SIGNOFF PASS for the slice (run s38) and the top (run t63) with
the layouts of runs s37 and t62, and then builds the change on it, which
gives SIGNOFF PASS in its own configuration, signoff/mattagami_fbc_eco.toml
(run e8). Flat timing closes at SS and FF in both modes for both tops, and
every one of the project's own checks passes on both
(runs/mattagami_fbc_eco.signoff.txt, runs/release_checks.txt).
signoff/pending lists nothing. The run took 100 minutes at four threads.

The change takes 14 spare cells of three clusters by the register file and
reroutes 31 nets on M1 to M3. It adds, removes, moves and resizes no cell,
and sign-off's frozen check holds the base layers, the placement, the clock
tree, the pins, the outline and M5 to M9 with their vias to release 1.4.
Seven masks differ: M1, V1, M2, V2, M3, V3 and M4. The released RTL,
testbench and layout flow are unchanged. The RTL and testbench changes are
patches in eco/, the change's flow is in flow/eco/, and the base-layer
fingerprints in eco/ now carry a digest of every GDS layer, which the
change's start must match. doc/release.rst gives what changed,
runs/eco_1_4_1.rst the mapping, the trials and the slack of the touched
paths, and runs/release_1_4_1.rst compares the two releases.
runs/mattagami_fbc.eco.png shows the change's corner of the register file:
the spare clusters in red, the spares in use in cyan and the new wires in
white.

Release 1.4 (commit 8a70280, runs s37 and t62) put spare cells into the
base layers of both levels. runs/release_1_4.rst compares it with release
1.3.

The RTL is frozen, and every change after the freeze carries a row of
doc/design_review.rst as its reason (R19 to R25). Rows R26 to R29 cover the
floorplan of release 1.2, rows R30 to R35 the hold changes of release 1.3,
rows R36 to R46 the spares of release 1.4 and rows R47 to R55 the metal-only
change of this one.

## Targets and results

Every figure comes from release 1.4.1's run: slice run s38, release 1.4's
top rebuilt as run t63 and the change as run e8 (runs/README.rst), their
sign-off reports, the flat timing and own checks of the same `make signoff`
run (runs/release_checks.txt), `make handoff`, and the testbench's runs.
The top's figures are those of e8. Figures that changed from release 1.4
(runs s37 and t62) also give 1.4's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 ps | slice +53.9 ps, top +67.8 ps, flat +43.5 ps | sign-off; flat timing |
| Hold at SS and FF, top, both modes | at least +5 ps | +23.0 ps at SS, +8.1 ps at FF | sign-off |
| Hold at SS and FF, flat, both modes | at least +5 ps | +23.3 ps at SS, +11.6 ps at FF | flat timing |
| Hold at FF, slice | met | +12.5 ps | sign-off |
| `ahb_hrdata`, setup at SS and hold at FF, worst bit | 1.0 ns output budget of 2.5 ns | +943.2 ps (1.4: +1,027.1), +43.8 ps | `make eco-port-slack` (flow) |
| `ID` at 0x28 | 0x4642_0101, writes ignored, 0x2C to 0xFC read 0 | as specified | testbench on the patched RTL, in sign-off and CI |
| Metal-only change | no cell added, removed, moved or resized; at most the mapping's 31 nets rerouted | 0 cells, 31 nets; base layers, placement, clock tree, pins, outline, M5 to M9 and V4 to V8 unchanged | sign-off (frozen, goals) |
| Masks changed | routing layers and vias alone | 7 of 48: M1, V1, M2, V2, M3, V3, M4 | `build/eco/masks.txt` |
| Sustained input, 2:1 | 16 pixels a cycle | 16.000 | workload run in sign-off |
| Sustained writes, 2:1 | 256 bits a cycle | 256.000 | workload run in sign-off |
| Beat to group code | 12 cycles | 10 at four lanes, 12 at two | slice testbench in CI (ci_model) |
| Cells a slice / spine | 130,000 / 50,000 | 21,070 / 41,304 synthesized (estimated 65,000 / 25,000; runs/unit_cells.rst); 41,323 in the patched RTL's synthesis | sign-off |
| Slice outline | 12,900 um² | 12,319 um², 95.85 x 128.52 um | sign-off |
| Top outline | 90,000 um² | 84,628 um², 298.51 x 283.5 um | sign-off |
| Top aspect | at most 1.2 | 1.05 | own checks |
| Spine utilization | 35 to 65% | 50.6% | own checks |
| Slice utilization | 66% | 67.2% | own checks |
| Spare cells | 1.5 to 3% of standard-cell area, every cell within 20 um | slice 1.99%, 44 clusters, 16.1 um; top level 2.43%, 130 clusters, 15.7 um, 14 spares in use | own checks |
| Base layers | rebuild matches the fingerprint | both levels match eco/, components and every GDS layer; the change keeps the top's components | own checks |
| SLVT share | 32% of cells | slice 12.8%, top level 6.5%, all levels 10.7% | own checks |
| Hold buffers | under 7% of cell area, 6% at the top | slice 3.7%, top level 4.51%, all levels 4.0% | own checks |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.44%, top 1.19% | sign-off |
| Power | | 189.2 mW | sign-off |
| Insertion delay | 650 ps to every sink, 380 ps in a slice | 408.9 ps, 189.3 ps at SS | own checks |
| Clock branches | 650 ps less the slice's latency, 469.9 ps | 202.6 to 207.6 ps at SS | own checks |
| Skew in a slice / the spine | 60 ps | 37.4 / 53.4 ps at SS, 25.0 / 39.1 ps at FF | own checks |
| Skew, spine to slice port registers | 120 ps | 41.8 ps at SS, 31.0 ps at FF | own checks |
| Scan chains | every chain shifts, none longer than the slice's longest | 4 in a slice, 30 at the top, at most 1,069 flops at both | scan shift |
| Sign-off | SIGNOFF PASS | slice PASS, top of 1.4 PASS, change PASS | sign-off |

The thinnest margins are the top's hold at FF (+8.1 ps, from a spine port
register into a burst buffer) and its spine skew at SS (53.4 ps against
60 ps), which bound any metal-only change. runs/worst_paths.rst gives the
worst paths and their causes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's function checks (testbench, coverage and
mutants) at both levels, the lock, design and testbench checks of release
1.4.1's change on the patched copy of the RTL and testbench, the layout flow at full size through detailed
routing at both levels with a gate on its reports, the floorplan and scan
check with the spare checks, the early sign-off of each placed level, and
the equivalence check of each final netlist against the RTL. On this
machine, a run from a clean clone of commit d8ef82c (release 1.4.1 with its
records) with an empty HOME took 13 minutes 21 seconds (2026-12-25).

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make signoff` | rebuilds every level of release 1.4 from a clean checkout to GDS, runs the sign-off command, flat timing and the project's own checks, then builds release 1.4.1's metal-only change on it and does the same for it, and fails at the end if any step failed; add `SIGNOFF_FLAGS=--record` after a design change to write the figures to runs/signoff.csv |
| `make eco` | release 1.4.1's change: the patched copy, the fingerprint check of the rebuilt start, the edit, the scratch route, the splice and the finished layout in build/eco/ |
| `make eco-own-checks`, `make eco_flat_timing`, `make eco-port-slack`, `make equiv-eco` | the change's own checks with its mapping table, its flat timing with the released slices, the `ahb_hrdata` slack before and after it, and its equivalence with the patched RTL |
| `make slice`, `make top` | the layout of one level, stage by stage, each stage from the saved database of the one before |
| `make slice_views` | the slice's LEF and its Liberty at each corner |
| `make handoff` | after `make signoff`: the views of the slice and of release 1.4.1's top (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC of each mode, spare list) in build/handoff/, each read back, the top's LEF pins compared with release 1.4's, the clock reports (`make clock-reports`) and the slice views against flat timing (`make abstract-vs-flat`); doc/integration.rst describes them |
| `make handoff-record SLICE_RUN=s38 TOP_RUN=e8` | the excerpts of those reports in runs/, naming the runs |
| `make worst-paths` | the worst setup and hold paths at SS and FF of each level and of flat timing, from the sign-off and flat timing reports, in build/paths/ |
| `make hold-groups`, `make hold-paths` | after `make signoff`: the top's hold buffers by the paths that they serve, and the worst pixel-input and frame-control hold paths with their clock terms at each corner, in build/paths/ |
| `make power-split` | after `make signoff`: the top's power by clock network, sequential and combinational cells and macros, with the hold buffers' part, in build/paths/ |
| `make own-checks` | the floorplan of each level (SRAM columns, aspect, spine utilization, pins, chains, spare cells), SLVT and hold-buffer shares, utilization, clock insertion and skew, scan shift, the four-state reset check and the base-layer fingerprints |
| `make base-fingerprint` | after a release's `make signoff`: the base-layer fingerprints of both levels in eco/, components and GDS layers, to commit |
| `make pictures` | the layout pictures in runs/ |
| `tests/run_bench.sh` | every testbench run in Verilator and in the simulator |

The project needs the installed sign-off command `signoff`, which is the
sign-off of both levels, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and the
step that each runs. KLayout merges the GDS of each level and, with
OpenROAD, draws the pictures, and Python 3 runs the reference model and the
report checks. `build/` is where every
result goes; make it a link to a scratch folder if you like.

## Documents

- doc/specification.rst: the plan, with the coding, pipeline, floorplan,
  clocking and budgets
- doc/interface.rst: ports, registers, resets, and what happens when
  requests meet
- doc/design_review.rst: the review of the plan and its fixes
- doc/verification.rst: the testbenches, their results and the survivors
- doc/integration.rst: notes for the chip team
- doc/release.rst: the release notes and contents of each release, with
  what changed, its views and its known limits
- runs/README.rst: the table of layout runs and the records
- signoff/pending: what is not met yet, with its figure
