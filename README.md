# Mattagami-FBC

Mattagami-FBC is a fixed-rate frame-buffer compressor for the display path
of a mobile SoC, built from RTL to GDS in ASAP7 at 1.11 GHz. It takes the
GPU's rendered frame as four 128-bit AXI4-Stream stripes of RGBA8888 pixels,
codes each 64x1-pixel tile to exactly 128 or 96 bytes, and writes the tiles
through one 256-bit AXI4 write master at linear addresses. Four hardened
slice partitions (`fbc_slice`, one a stripe) do the coding; the top
(`mattagami_fbc`) holds the spine with the burst buffers, the merge, the AXI
master and the AHB-Lite register file.

![Top layout: four slices and the burst-buffer SRAMs in blue, cell density in green](runs/mattagami_fbc.png)

## Release 1.1

Release 1.1 is signed off at both levels: one `make signoff` from a clean
clone of commit ba7c11e gives SIGNOFF PASS for the slice (run s27) and the
top (run t33), flat timing closes at SS and FF in both modes, and every one
of the project's own checks passes (runs/fbc_slice.signoff.txt,
runs/mattagami_fbc.signoff.txt, runs/release_checks.txt). signoff/pending
lists nothing. `make handoff` then builds the views of both levels that
doc/release.rst lists. The figures that rest on the SRAMs' abstract,
typical-only views are estimates: the timing of paths at an SRAM, the SRAM
power and the IR drop.

Release 1.1 changes the top's floorplan only. The four burst-buffer SRAMs
stand in one column on the spine's axis, and the die is 177.55 x 536.22 um
(95,207 um²) against 217.73 x 571.32 um (124,392 um²) in release 1.0
(commit 6682e7b, runs s26 and t27). doc/release.rst gives what changed and
why, and runs/release_1_1.rst compares the two releases. The large
pictures runs/mattagami_fbc.large.png and runs/fbc_slice.large.png show
each level's SRAMs, cell density and clock tree.

The RTL is frozen, and every change after the freeze carries a row of
doc/design_review.rst as its reason (R19 to R25). The slice holds 3,774 um²
of cells and 4,213 um² of SRAM, which at 66% gives it a die of 50.54 x
254.88 um (12,883 um², within the outline goal of 12,900 um²).

## Targets and results

Every figure comes from slice run s27 and top run t33 (runs/README.rst):
their sign-off reports, the flat timing and own checks of the same
`make signoff` run (runs/release_checks.txt), and the testbench's runs.
The top's outline is also given for release 1.0 (run t27).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 ps | slice +50.2 ps, top +32.2 ps, flat +36.1 ps | sign-off; flat timing |
| Hold at FF, flat, both levels | met | func +10.0 ps, shift +10.0 ps | flat timing |
| Hold at FF, each level | met | slice +11.0 ps, top +9.0 ps | sign-off |
| Hold at SS, top and flat | met | top +4.2 ps, flat +3.4 ps | sign-off; flat timing |
| Sustained input, 2:1 | 16 pixels a cycle | 16.000 | workload run in sign-off |
| Sustained writes, 2:1 | 256 bits a cycle | 256.000 | workload run in sign-off |
| Beat to group code | 12 cycles | 10 at four lanes, 12 at two | slice testbench in CI (ci_model) |
| Cells a slice / spine | 130,000 / 50,000 | 21,070 / 40,788 synthesized (estimated 65,000 / 25,000; runs/unit_cells.rst) | sign-off |
| Slice outline | 12,900 um² | 12,883 um² | sign-off |
| Top outline | 100,000 um² | 95,207 um² (release 1.0: 124,392 um²) | sign-off |
| Spine utilization | 35 to 65% | 40.6% (release 1.0: 24.3%) | own checks |
| Slice utilization | 66% | 65.9% | own checks |
| SLVT share | 32% of cells | slice 23.9%, top level 9.6%, all levels 18.8% | own checks |
| Hold buffers | under 7% of cell area | slice 3.2%, top level 5.2%, all levels 3.9% | own checks |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.40%, top 0.82% | sign-off |
| Insertion delay | 650 ps to every sink, 380 ps in a slice | 493.8 ps, 210.8 ps at SS | own checks |
| Skew in a slice / the spine | 60 ps | 42.9 / 51.5 ps at SS, 32.6 / 49.9 ps at FF | own checks |
| Skew, spine to slice port registers | 120 ps | 45.7 ps at SS, 28.7 ps at FF | own checks |
| Scan chains | every chain shifts, none longer than the slice's longest | 4 in a slice, 30 at the top, at most 1,069 flops at both | scan shift |
| Sign-off | SIGNOFF PASS | slice PASS, top PASS | sign-off |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's function checks (testbench, coverage and
mutants) at both levels, the layout flow at full size through detailed
routing at both levels with a gate on its reports, the floorplan and scan
check, the early sign-off of each placed level, and the equivalence check of
each final netlist against the RTL. On this machine, a run from a clean
clone of commit de1a7da (release 1.1 and its records) with an empty HOME
took 15 minutes 18 seconds (2026-12-25).

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs the sign-off command, flat timing and the project's own checks, and fails at the end if any step failed; add `SIGNOFF_FLAGS=--record` after a design change to write the figures to runs/signoff.csv |
| `make slice`, `make top` | the layout of one level, stage by stage, each stage from the saved database of the one before |
| `make slice_views` | the slice's LEF and its Liberty at each corner |
| `make handoff` | after `make signoff`: the views of both levels (GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, SDC of each mode) in build/handoff/, each read back, the clock reports (`make clock-reports`) and the slice views against flat timing (`make abstract-vs-flat`); doc/integration.rst describes them |
| `make handoff-record SLICE_RUN=s27 TOP_RUN=t33` | the excerpts of those reports in runs/, naming the runs |
| `make worst-paths` | the worst setup and hold paths of each level and of flat timing, from the sign-off and flat timing reports, in build/paths/ |
| `make own-checks` | SLVT and hold-buffer shares, utilization, clock insertion and skew, scan shift and the four-state reset check |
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
- doc/release.rst: the contents of release 1.1, what changed since 1.0,
  its views and its known limits
- runs/README.rst: the table of layout runs and the records
- signoff/pending: what is not met yet, with its figure
