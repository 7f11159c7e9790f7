# Mattagami-FBC

Mattagami-FBC is a fixed-rate frame-buffer compressor for the display path
of a mobile SoC, built from RTL to GDS in ASAP7 at 1.11 GHz. It takes the
GPU's rendered frame as four 128-bit AXI4-Stream stripes of RGBA8888 pixels,
codes each 64x1-pixel tile to exactly 128 or 96 bytes, and writes the tiles
through one 256-bit AXI4 write master at linear addresses. Four hardened
slice partitions (`fbc_slice`, one a stripe) do the coding; the top
(`mattagami_fbc`) holds the spine with the burst buffers, the merge, the AXI
master and the AHB-Lite register file.

![Top layout of release 1.5: four slices and the burst-buffer SRAMs in blue, cell density in green, spare cells in red](runs/mattagami_fbc.png)

## Release 1.5

Release 1.5 lays the top out again. `STATUS.IDLE` no longer reads 1 while
`ENABLE` is 1 or before the core has seen a short `ENABLE` pulse and
written the frames that it started, the `ID` word at 0x28 is in the RTL
and reads 0x4642_0200 (base-layer revision 2), CI's router gate reads a
check of each level's final layout, and the reset ports' blanket false
path is gone. One `make signoff` from a clean clone of commit 524d93d
gives SIGNOFF PASS for the slice (run s39, the layout of release 1.4) and
the top (run t66), flat timing closes at SS and FF in both modes, and
every one of the project's own checks passes (runs/mattagami_fbc.signoff.txt,
runs/release_checks.txt). signoff/pending lists nothing. The run took
120 minutes at four threads, beside a CI run. doc/release.rst gives what changed and
runs/release_1_5.rst compares the release with release 1.4.1.

The top's outline is 298.242 x 283.5 um, 0.27 um narrower than before,
and its pins moved, so the top's LEF and views are new. The slice and its
views are as in release 1.4.

Release 1.4.1's metal-only change is no longer built. Its patches, mapping
and base-layer fingerprints (eco/), scripts (flow/eco/,
scripts/splice_routes.py) and sign-off configuration
(signoff/mattagami_fbc_eco.toml, designs/mattagami_fbc_eco.json) stay in
the tree and run at commit 1277b2a, where `make signoff` builds and signs
off that change. runs/eco_1_4_1.rst and runs/release_1_4_1.rst record it.

The RTL is frozen, and every change after the freeze carries a row of
doc/design_review.rst as its reason (R19 to R25). Rows R26 to R29 cover the
floorplan of release 1.2, rows R30 to R35 the hold changes of release 1.3,
rows R36 to R46 the spares of release 1.4, rows R47 to R55 the metal-only
change of release 1.4.1, and R18, R56 and R57 this release.

## Targets and results

Every figure comes from release 1.5's run: slice run s39 and top run t66
(runs/README.rst), their sign-off reports, the flat timing and own checks
of the same `make signoff` run (runs/release_checks.txt), `make handoff`,
and the testbench's runs. Figures that changed from release 1.4.1 (runs
s38 and e8) also give 1.4.1's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 ps | slice +53.9 ps, top +96.9 ps (1.4.1: +67.8 ps), flat +43.5 ps | sign-off; flat timing |
| Hold at SS and FF, top, both modes | at least +5 ps | +17.5 ps at SS, +6.1 ps at FF (1.4.1: +23.0, +8.1 ps) | sign-off |
| Hold at SS and FF, flat, both modes | at least +5 ps | +17.6 ps at SS, +11.5 ps at FF (1.4.1: +23.3, +11.6 ps) | flat timing |
| Hold at FF, slice | met | +12.5 ps | sign-off |
| `STATUS.IDLE` | never 1 while `ENABLE` is 1 or before the core has seen the last `ENABLE` and is drained | as specified, over short pulses, transfers, reloads and core resets | the idle cases of run `frame_start`, in sign-off and CI |
| `ID` at 0x28 | 0x4642_0200, writes ignored, 0x2C to 0xFC read 0 | as specified | run `registers` |
| Sustained input, 2:1 | 16 pixels a cycle | 16.000 | workload run in sign-off |
| Sustained writes, 2:1 | 256 bits a cycle | 256.000 | workload run in sign-off |
| Beat to group code | 12 cycles | 10 at four lanes, 12 at two | slice testbench in CI (ci_model) |
| Cells a slice / spine | 130,000 / 50,000 | 21,070 / 41,349 synthesized (estimated 65,000 / 25,000; runs/unit_cells.rst) | sign-off |
| Slice outline | 12,900 um² | 12,319 um², 95.85 x 128.52 um | sign-off |
| Top outline | 90,000 um² | 84,552 um², 298.242 x 283.5 um (1.4.1: 84,628 um²) | sign-off |
| Top aspect | at most 1.2 | 1.05 | own checks |
| Spine utilization | 35 to 65% | 50.6% | own checks |
| Slice utilization | 66% | 67.2% | own checks |
| Spare cells | 1.5 to 3% of standard-cell area, every cell within 20 um | slice 1.99%, 44 clusters, 16.1 um; top level 2.42%, 129 clusters, 14.9 um | own checks |
| Base layers | rebuild matches the fingerprint | both levels match fingerprints/, components and every GDS layer | own checks |
| Router check of the final layout | no marker | 0 at both levels | flow, in CI |
| SLVT share | 32% of cells | slice 12.8%, top level 4.8%, all levels 10.1% | own checks |
| Hold buffers | under 7% of cell area, 6% at the top | slice 3.7%, top level 4.27% (1.4.1: 4.51%), all levels 3.9% | own checks |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.44%, top 1.19% | sign-off |
| Power | | 189.0 mW (1.4.1: 189.2 mW) | sign-off |
| Insertion delay | 650 ps to every sink, 380 ps in a slice | 398.6 ps, 189.3 ps at SS | own checks |
| Clock branches | 650 ps less the slice's latency, 469.9 ps | 184.2 to 207.4 ps at SS | own checks |
| Skew in a slice / the spine | 60 ps | 37.4 / 51.9 ps at SS, 25.0 / 46.0 ps at FF | own checks |
| Skew, spine to slice port registers | 120 ps | 45.0 ps at SS, 31.9 ps at FF | own checks |
| Scan chains | every chain shifts, none longer than the slice's longest | 4 in a slice, 30 at the top, at most 1,069 flops at both | scan shift |
| Clock gates | closed while disabled | 101 gates checked | `make clock-gates` |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | sign-off |

The thinnest margins are the top's hold at FF (+6.1 ps, from slice 3's spine
port register `u_port3.in_code_r[68]` into stream 0's credit count) and its spine skew
at SS (51.9 ps against 60 ps), which bound any metal-only change.
runs/worst_paths.rst gives the worst paths of release 1.4 and their causes;
it was not run again for this release.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the clock-gate check, the sign-off command's function checks
(testbench, coverage and mutants) at both levels, the layout flow at full
size through detailed routing at both levels with a gate on its reports
and on the router's check of each final layout, the floorplan and scan
check with the spare checks, the early sign-off of each placed level, and
the equivalence check of each final netlist against the RTL. On this
machine, a run from a clean clone of commit 2a8ea24 (release 1.5 with its
records) with an empty HOME took 26 minutes 53 seconds (2026-12-26); the
mutant checks of the top take most of it.

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command, flat timing and the project's own checks, and fails at the end if any step failed; add `SIGNOFF_FLAGS=--record` after a design change to write the figures to runs/signoff.csv |
| `make slice`, `make top` | the layout of one level, stage by stage, each stage from the saved database of the one before |
| `make slice_views` | the slice's LEF and its Liberty at each corner |
| `make handoff` | after `make signoff`: the views of the slice and of the top (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC of each mode, spare list) in build/handoff/, each read back, the clock reports (`make clock-reports`) and the slice views against flat timing (`make abstract-vs-flat`); doc/integration.rst describes them |
| `make handoff-record SLICE_RUN=s39 TOP_RUN=t66` | the excerpts of those reports in runs/, naming the runs |
| `make worst-paths` | the worst setup and hold paths at SS and FF of each level and of flat timing, from the sign-off and flat timing reports, in build/paths/ |
| `make hold-groups`, `make hold-paths` | after `make signoff`: the top's hold buffers by the paths that they serve, and the worst pixel-input and frame-control hold paths with their clock terms at each corner, in build/paths/ |
| `make power-split` | after `make signoff`: the top's power by clock network, sequential and combinational cells and macros, with the hold buffers' part, in build/paths/ |
| `make own-checks` | the floorplan of each level (SRAM columns, aspect, spine utilization, pins, chains, spare cells), SLVT and hold-buffer shares, utilization, clock insertion and skew, scan shift, the four-state reset check, the clock-gate check and the base-layer fingerprints |
| `make clock-gates` | the top testbench's runs `registers` and `workload` on the RTL with a check in every clock gate that it stays closed while disabled |
| `make base-fingerprint` | after a release's `make signoff`: the base-layer fingerprints of both levels in fingerprints/, components and GDS layers, to commit |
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
