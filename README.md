# Mattagami-FBC

Mattagami-FBC is a fixed-rate frame-buffer compressor for the display path
of a mobile SoC, built from RTL to GDS in ASAP7 at 1.11 GHz. It takes the
GPU's rendered frame as four 128-bit AXI4-Stream stripes of RGBA8888 pixels,
codes each 64x1-pixel tile to exactly 128 or 96 bytes, and writes the tiles
through one 256-bit AXI4 write master at linear addresses. Four hardened
slice partitions (`fbc_slice`, one a stripe) do the coding; the top
(`mattagami_fbc`) holds the spine with the burst buffers, the merge, the AXI
master and the AHB-Lite register file.

![Top layout: four slices and the burst-buffer SRAMs in blue, cell density in green, spare cells in red](runs/mattagami_fbc.png)

## Release 1.4

Release 1.4 is signed off at both levels: one `make signoff` from a clean
clone of commit 8a70280 gives SIGNOFF PASS for the slice (run s37) and the
top (run t62), flat timing closes at SS and FF in both modes, and every one
of the project's own checks passes, the spare checks and the base-layer
fingerprints included (runs/fbc_slice.signoff.txt,
runs/mattagami_fbc.signoff.txt, runs/release_checks.txt). signoff/pending
lists nothing. `make handoff` then builds the views of both levels that
doc/release.rst lists, with a spare list for each. The figures that rest on
the SRAMs' abstract, typical-only views are estimates: the timing of paths
at an SRAM, the SRAM power and the IR drop.

Release 1.4 puts spare cells into the base layers of both levels, so that a
fix after tape-out can be made in the metal layers alone, and changes
nothing of the logic, the outlines, the pins or the grid. Clusters of 16
cells, a scan flop among them, take 2.0% of a slice's standard-cell area
and 2.4% of the top level's, and every cell lies within 16.1 um of one.
Each level's base layers are fingerprinted in eco/. The top's routed repair
now works to a setup margin of 60 ps, which keeps the top at +67.8 ps at SS
(1.3: +89.0). doc/release.rst gives what changed, runs/spares_1_4.rst the
trials, and runs/release_1_4.rst compares release 1.4 with release 1.3
(commit a2a4d86, runs s33 and t56). The large pictures
runs/mattagami_fbc.large.png and runs/fbc_slice.large.png show each level's
SRAMs, cell density, spares and clock tree.

The RTL is frozen, and every change after the freeze carries a row of
doc/design_review.rst as its reason (R19 to R25). Rows R26 to R29 cover the
floorplan of release 1.2, rows R30 to R35 the hold changes of release 1.3
and rows R36 to R46 the spares of this one.

## Targets and results

Every figure comes from slice run s37 and top run t62 (runs/README.rst):
their sign-off reports, the flat timing and own checks of the same
`make signoff` run (runs/release_checks.txt), `make handoff`, and the
testbench's runs. Figures that changed also give release 1.3's (runs s33
and t56).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 ps | slice +53.9 ps (1.3: +61.3), top +67.8 ps (1.3: +89.0), flat +43.5 ps (1.3: +51.6) | sign-off; flat timing |
| Hold at SS and FF, top, both modes | at least +5 ps | +23.0 ps at SS, +8.1 ps at FF (1.3: +6.5) | sign-off |
| Hold at SS and FF, flat, both modes | at least +5 ps | +23.3 ps at SS (1.3: +22.4), +11.6 ps at FF (1.3: +12.0) | flat timing |
| Hold at FF, slice | met | +12.5 ps (1.3: +13.0) | sign-off |
| Sustained input, 2:1 | 16 pixels a cycle | 16.000 | workload run in sign-off |
| Sustained writes, 2:1 | 256 bits a cycle | 256.000 | workload run in sign-off |
| Beat to group code | 12 cycles | 10 at four lanes, 12 at two | slice testbench in CI (ci_model) |
| Cells a slice / spine | 130,000 / 50,000 | 21,070 / 41,304 synthesized (estimated 65,000 / 25,000; runs/unit_cells.rst) | sign-off |
| Slice outline | 12,900 um² | 12,319 um², 95.85 x 128.52 um | sign-off |
| Top outline | 90,000 um² | 84,628 um², 298.51 x 283.5 um | sign-off |
| Top aspect | at most 1.2 | 1.05 | own checks |
| Spine utilization | 35 to 65% | 50.6% (1.3: 50.0%) | own checks |
| Slice utilization | 66% | 67.2% (1.3: 66.7%) | own checks |
| Spare cells | 1.5 to 3% of standard-cell area, every cell within 20 um | slice 1.99%, 44 clusters, 16.1 um; top level 2.43%, 130 clusters, 15.7 um | own checks |
| Base layers | rebuild matches the fingerprint | both levels match eco/ | own checks |
| SLVT share | 32% of cells | slice 12.8%, top level 6.5%, all levels 10.7% (1.3: 14.0, 8.1, 11.9%) | own checks |
| Hold buffers | under 7% of cell area, 6% at the top | slice 3.7%, top level 4.51% (1.3: 4.27%), all levels 4.0% | own checks |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.44% (1.3: 0.42%), top 1.19% | sign-off |
| Power | | 189.2 mW | sign-off |
| Insertion delay | 650 ps to every sink, 380 ps in a slice | 408.9 ps (1.3: 388.7), 189.3 ps at SS (1.3: 203.6) | own checks |
| Clock branches | 650 ps less the slice's latency, 469.9 ps | 202.6 to 207.6 ps at SS (1.3: 167.5 to 184.1) | own checks |
| Skew in a slice / the spine | 60 ps | 37.4 / 53.4 ps at SS (1.3: 54.8), 25.0 / 39.1 ps at FF (1.3: 40.9) | own checks |
| Skew, spine to slice port registers | 120 ps | 41.8 ps at SS (1.3: 33.2), 31.0 ps at FF (1.3: 29.5) | own checks |
| Scan chains | every chain shifts, none longer than the slice's longest | 4 in a slice, 30 at the top, at most 1,069 flops at both | scan shift |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | sign-off |

The thinnest margins are the top's hold at FF (+8.1 ps, from a spine port
register into a burst buffer) and its spine skew at SS (53.4 ps against
60 ps), which bound any metal-only change. runs/worst_paths.rst gives the
worst paths and their causes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's function checks (testbench, coverage and
mutants) at both levels, the layout flow at full size through detailed
routing at both levels with a gate on its reports, the floorplan and scan
check with the spare checks, the early sign-off of each placed level, and
the equivalence check of each final netlist against the RTL. On this
machine, a run from a clean clone of commit 40c7db3 (release 1.4 with its
records) with an empty HOME took 14 minutes 53 seconds (2026-12-25).

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command, flat timing and the project's own checks, and fails at the end if any step failed; add `SIGNOFF_FLAGS=--record` after a design change to write the figures to runs/signoff.csv |
| `make slice`, `make top` | the layout of one level, stage by stage, each stage from the saved database of the one before |
| `make slice_views` | the slice's LEF and its Liberty at each corner |
| `make handoff` | after `make signoff`: the views of both levels (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC of each mode, spare list) in build/handoff/, each read back, the clock reports (`make clock-reports`) and the slice views against flat timing (`make abstract-vs-flat`); doc/integration.rst describes them |
| `make handoff-record SLICE_RUN=s37 TOP_RUN=t62` | the excerpts of those reports in runs/, naming the runs |
| `make worst-paths` | the worst setup and hold paths at SS and FF of each level and of flat timing, from the sign-off and flat timing reports, in build/paths/ |
| `make hold-groups`, `make hold-paths` | after `make signoff`: the top's hold buffers by the paths that they serve, and the worst pixel-input and frame-control hold paths with their clock terms at each corner, in build/paths/ |
| `make power-split` | after `make signoff`: the top's power by clock network, sequential and combinational cells and macros, with the hold buffers' part, in build/paths/ |
| `make own-checks` | the floorplan of each level (SRAM columns, aspect, spine utilization, pins, chains, spare cells), SLVT and hold-buffer shares, utilization, clock insertion and skew, scan shift, the four-state reset check and the base-layer fingerprints |
| `make base-fingerprint` | after a release's `make signoff`: the base-layer fingerprints of both levels in eco/, to commit |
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
