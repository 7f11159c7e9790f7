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

**Status.** The slice gives SIGNOFF PASS (runs/fbc_slice.signoff.txt).
The top gives SIGNOFF PASS too (runs/mattagami_fbc.signoff.txt), and the
project's own checks meet their targets, so signoff/pending lists nothing.
The RTL is frozen: a change to it now needs a reason from a report, a
review or a failing test. At freeze the slice holds 3,825 um² of cells and 4,213 um² of
SRAM, which at 66% gives it a core of 48.38 x 252.72 um and a die of
50.54 x 254.88 um; the top's die is 217.73 x 571.32 um.

## Targets and results

Figures name the run that made them: the slice's sign-off
(runs/fbc_slice.signoff.txt), the top's (runs/mattagami_fbc.signoff.txt),
the own checks (`make own-checks`, `make top_flat_timing`) and the
testbench's workload run, all on slice run s23 and top run t21
(runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 ps | slice +50.2 ps, top +5.2 ps, flat +35.6 ps | sign-off; flat timing |
| Hold at FF, flat, both levels | met | func +4.9 ps, shift +4.9 ps | flat timing |
| Sustained input, 2:1 | 16 pixels a cycle | 16.000 | workload |
| Sustained writes, 2:1 | 256 bits a cycle | 256.000 | workload |
| Beat to group code | 12 cycles | 10 (12 at two lanes) | slice testbench, lanes-check |
| Cells a slice / spine | 130,000 / 50,000 | 21,070 / 41,267 synthesized (planned 65,000 / 25,000) | synthesis |
| Slice utilization | 66% | 65.9% | check-cells |
| SLVT share | 32% of cells | slice 23.9%, top level 7.4%, all levels 17.9% | check-cells |
| Hold buffers | under 7% of cell area | slice 3.2%, top level 4.3%, all levels 3.6% | check-cells |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.40%, top 0.83% | sign-off |
| Insertion delay | 650 ps to every sink, 380 ps in a slice | 523.7 ps, 210.5 ps at SS | check-clocks |
| Skew in a slice / the spine | 60 ps | 42.9 / 54.9 ps at SS, 32.6 / 45.4 ps at FF | check-clocks |
| Skew, spine to slice port registers | 120 ps | 47.4 ps at SS, 29.6 ps at FF | check-clocks |
| Scan chains | every chain shifts | 4 in a slice, 20 at the top | scan-shift |
| Sign-off | SIGNOFF PASS | slice PASS; top PASS | sign-off |


## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the sign-off command's function checks (testbench, coverage and
mutants) at both levels, the layout flow at full size through detailed
routing at both levels with a gate on its reports, the floorplan and scan
check, the early sign-off of each placed level, and the equivalence check of
each final netlist against the RTL.

| Command | What it does |
|---|---|
| `make ci` | the CI run above |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command and the project's own checks |
| `make slice`, `make top` | the layout of one level, stage by stage, each stage from the saved database of the one before |
| `make slice_views` | the slice's LEF and its Liberty at each corner |
| `make own-checks` | SLVT and hold-buffer shares, utilization, clock insertion and skew, scan shift and the four-state reset check |
| `make pictures` | the layout pictures in runs/ |
| `tests/run_bench.sh` | every testbench run in Verilator and in the simulator |

The project needs the installed sign-off command `signoff`, which is the
sign-off of both levels, and the synthesis, layout, simulation and
equivalence tools that tools/README.rst names with their versions and the
step that each runs. OpenROAD and KLayout draw the pictures, and Python 3
runs the reference model and the report checks. `build/` is where every
result goes; make it a link to a scratch folder if you like.

## Documents

- doc/specification.rst: the plan, with the coding, pipeline, floorplan,
  clocking and budgets
- doc/interface.rst: ports, registers, resets, and what happens when
  requests meet
- doc/design_review.rst: the review of the plan and its fixes
- doc/verification.rst: the testbenches, their results and the survivors
- doc/integration.rst: notes for the chip team
- runs/README.rst: the table of layout runs and the records
- signoff/pending: what is not met yet, with its figure
