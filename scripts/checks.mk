# Project checks beyond sign-off

include tools/sim.mk

CHECK_BUILD = build/h_checks
CHECK_SLICE = build/fbc_slice
CHECK_TOP = build/mattagami_fbc
CHECK_SLICE_DB = $(CHECK_SLICE)/14_final.odb
CHECK_TOP_DB = $(CHECK_TOP)/finish.odb
CHECK_CORNERS = slow fast
CHECK_SDC_DIR = constraints

# Libraries of one corner at both levels, with the SRAMs of both
export SLOW_LIBS FAST_LIBS
CHECK_TOP_LIBS = SLOW_LIBS="$(SLOW_LIBS) $(TOP_MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(TOP_MACRO_LIBS)"

# Run a layout check, its log kept beside the others
check_run = $(PNR) -log $(CHECK_BUILD)/$(1).log $(2)

.PHONY: own-checks check-cells-slice check-cells-top check-clocks-slice check-clocks-top
.PHONY: check-floorplan-slice check-floorplan-top base-fingerprint check-base-slice check-base-top base-compare
.PHONY: scan-shift-slice scan-shift-top reset-x reset-x-top reset-x-slice clock-gates

# Run each of some targets, and fail at the end if any did
run_each = failed=; for target in $(1); do \
  echo "== $$target"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
  done; if [ -n "$$failed" ]; then echo "$(2): FAIL:$$failed"; exit 1; fi; echo "$(2): PASS"

OWN_CHECKS = check-floorplan-slice check-floorplan-top check-cells-slice check-cells-top \
             check-clocks-slice check-clocks-top scan-shift-slice scan-shift-top reset-x clock-gates \
             lanes-check check-base-slice check-base-top
own-checks:
	@$(call run_each,$(OWN_CHECKS),own checks)

# Floorplan of each level, with the arguments of the CI
check-floorplan-slice:
	python3 scripts/check_floorplan.py --level slice --def $(CHECK_SLICE)/final.def

# A metal-only change's layout is checked against its map, for example
# CHECK_TOP_ECO_MAP=eco/id_register.map.csv. The release layout is checked without one.
CHECK_TOP_ECO_MAP =
check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --def $(CHECK_TOP)/final.def --lef $(CHECK_SLICE)/fbc_slice.lef \
	  $(if $(CHECK_TOP_ECO_MAP),--eco-map $(CHECK_TOP_ECO_MAP))

# Base-layer fingerprint of each level's final DEF and GDS. A release writes both files and
# commits them. A metal-only ECO must then match their component lines, and base-compare lists
# the GDS layers that it changed (BASE_OLD and BASE_NEW name two fingerprint files). Release
# 1.4's, on which the ECO in eco/ was made, stay in eco/.
BASE_DIR = fingerprints
base_fingerprint = $(PYTHON_EXE) scripts/base_fingerprint.py --tech $(LAYER_TECH) \
  --def $(1)/final.def --gds $(1)/final.gds
base-fingerprint:
	$(call base_fingerprint,$(CHECK_SLICE)) --write $(BASE_DIR)/fbc_slice.base.txt
	$(call base_fingerprint,$(CHECK_TOP)) --write $(BASE_DIR)/mattagami_fbc.base.txt

check-base-slice:
	$(call base_fingerprint,$(CHECK_SLICE)) --check $(BASE_DIR)/fbc_slice.base.txt

# A metal-only change keeps the cells alone (CHECK_BASE_CELLS_ONLY=1); its masks are listed
# by base-compare
CHECK_BASE_CELLS_ONLY =
check-base-top:
	$(if $(CHECK_BASE_CELLS_ONLY),python3 scripts/base_fingerprint.py --def $(CHECK_TOP)/final.def --cells-only, \
	  $(call base_fingerprint,$(CHECK_TOP))) --check $(BASE_DIR)/mattagami_fbc.base.txt

BASE_OLD =
BASE_NEW =
base-compare:
	$(PYTHON_EXE) scripts/base_fingerprint.py --tech $(LAYER_TECH) --compare $(BASE_OLD) $(BASE_NEW)

# Cell mix and utilization. Both levels' flows repair hold, so each must show hold buffers.
CHECK_HOLD_REPAIR = yes
check-cells-slice:
	@mkdir -p $(CHECK_BUILD)
	CHECK_LEVEL=slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_HOLD_REPAIR=$(CHECK_HOLD_REPAIR) \
	$(call check_run,cells_slice,scripts/check_cells.tcl)

check-cells-top:
	@mkdir -p $(CHECK_BUILD)
	CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) CHECK_HOLD_REPAIR=$(CHECK_HOLD_REPAIR) \
	SLICE_NETLIST=$(CHECK_SLICE)/final.v SLICE_MASTER=fbc_slice \
	$(call check_run,cells_top,scripts/check_cells.tcl)

# Clock tree at each corner, every corner run before the result is given. The top's trunk
# branches are judged at SS against the latency in the slice's clock report of that corner.
CHECK_SLICE_CLOCK_REPORT = $(CHECK_SLICE)/fbc_slice_slow.clock.rpt
check-clocks-slice:
	@mkdir -p $(CHECK_BUILD)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  CHECK_LEVEL=slice CHECK_CORNER=$$corner CHECK_DB=$(CHECK_SLICE_DB) CHECK_SPEF=$(CHECK_SLICE)/final.spef \
	  CHECK_SDC=constraints/fbc_slice.func.sdc CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
	  $(call check_run,clocks_slice_$$corner,scripts/check_clocks.tcl) || status=1; \
	done; exit $$status

check-clocks-top:
	@mkdir -p $(CHECK_BUILD)
	@status=0; for corner in $(CHECK_CORNERS); do \
	  CHECK_LEVEL=top CHECK_CORNER=$$corner $(CHECK_TOP_LIBS) \
	  TOP_NETLIST=$(CHECK_TOP)/final.v TOP_SPEF=$(CHECK_TOP)/final.spef \
	  SLICE_NETLIST=$(CHECK_SLICE)/final.v SLICE_SPEF=$(CHECK_SLICE)/final.spef \
	  SLICE_CLOCK_REPORT=$(CHECK_SLICE_CLOCK_REPORT) \
	  CHECK_SDC=constraints/mattagami_fbc.func.sdc CHECK_SDC_DIR=$(CHECK_SDC_DIR) \
	  $(call check_run,clocks_top_$$corner,scripts/check_clocks.tcl) || status=1; \
	done; exit $$status

# Cell models for netlist runs: the kit's models under the names of both threshold
# voltages, with the physical cells as empty modules, less the cells that sim/ models itself
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SIM_MODELS = $(sort $(wildcard sim/*.v))
$(CHECK_BUILD)/cell_models.v: $(CELL_MODELS) $(SIM_MODELS) scripts/checks.mk
	@mkdir -p $(dir $@)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	own=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SIM_MODELS) | tr '\n' ' '); \
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done | \
	awk -v own="$$own" 'BEGIN { n = split(own, names, " "); for (i = 1; i <= n; i++) skip[names[i]] = 1 } \
	  /^module / { name = $$2; sub(/\(.*/, "", name); dropping = (name in skip) } \
	  !dropping { print } /^endmodule/ { dropping = 0 }' > $@.new && mv $@.new $@

# Judge a bench by its exit and its closing line
sim_judge = status=$$?; grep -E '^(PASS|FAIL|SKIP)|: (PASS|FAIL)' $(1); \
  test $$status -eq 0 && grep -q '^$(2): PASS' $(1) || { echo "FAIL $(2), see $(1)"; exit 1; }

# Scan shift through every chain of a level's netlist
scan-shift-slice: $(CHECK_BUILD)/cell_models.v
	SCAN_DESIGN=fbc_slice SCAN_CHAINS=4 SCAN_NETLISTS="$(CHECK_SLICE)/final.v" \
	SCAN_LENGTHS=$(CHECK_BUILD)/scan_slice.lengths $(call check_run,scan_chains_slice,scripts/scan_chains.tcl)
	printf '%s\n' $(CHECK_BUILD)/cell_models.v $(SIM_MODELS) $(CHECK_SLICE)/final.v tests/scan_shift_tb.sv \
	  > $(CHECK_BUILD)/scan_slice.f
	$(call sim_four_state,$(CHECK_BUILD)/scan_slice.f,scan_shift_tb, \
	  $(SIM_NETLIST_OPTIONS) $(call sim_parameter,TOP,0) +lengths=$(CHECK_BUILD)/scan_slice.lengths, \
	  $(CHECK_BUILD)/scan_slice.log); $(call sim_judge,$(CHECK_BUILD)/scan_slice.log,scan shift)

scan-shift-top: $(CHECK_BUILD)/cell_models.v
	SCAN_DESIGN=mattagami_fbc SCAN_CHAINS=30 SCAN_NETLISTS="$(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v" \
	SCAN_LENGTHS=$(CHECK_BUILD)/scan_top.lengths $(CHECK_TOP_LIBS) \
	$(call check_run,scan_chains_top,scripts/scan_chains.tcl)
	printf '%s\n' $(CHECK_BUILD)/cell_models.v $(SIM_MODELS) $(CHECK_SLICE)/final.v $(CHECK_TOP)/final.v \
	  tests/scan_shift_tb.sv > $(CHECK_BUILD)/scan_top.f
	$(call sim_four_state,$(CHECK_BUILD)/scan_top.f,scan_shift_tb, \
	  $(SIM_NETLIST_OPTIONS) $(call sim_parameter,TOP,1) +lengths=$(CHECK_BUILD)/scan_top.lengths, \
	  $(CHECK_BUILD)/scan_top.log); $(call sim_judge,$(CHECK_BUILD)/scan_top.log,scan shift)

# Clock gates held closed while disabled, on the RTL: the top testbench with a check bound into
# every gate. A gate left open changes no port, so the testbench alone cannot see it.
CLOCK_GATE_FILES = $(sort $(wildcard sim/*.v rtl/common/*.v rtl/slice/*.v rtl/spine/*.v)) rtl/mattagami_fbc.v \
                   tb/mattagami_fbc_tb.sv tests/clock_gate_check.sv
CLOCK_GATE_RUNS = registers workload
clock-gates:
	@mkdir -p $(CHECK_BUILD)
	printf '%s\n' $(CLOCK_GATE_FILES) > $(CHECK_BUILD)/clock_gates.f
	@failed=; for run in $(CLOCK_GATE_RUNS); do \
	  log=$(CHECK_BUILD)/clock_gates_$$run.log; echo "clock gates: run $$run"; \
	  $(call sim_four_state,$(CHECK_BUILD)/clock_gates.f,mattagami_fbc_tb,+test=$$run +seed=16 +period_ns=0.9,$$log); \
	  status=$$?; last=$$(grep -v -e 'warning:' -e '^\s*$$' $$log | tail -n 1); \
	  gates=$$(grep -c '^clock gate check: ' $$log); echo "clock gates: $$gates gates checked"; \
	  if [ $$status -ne 0 ] || [ $$gates -eq 0 ] || grep -q -e 'ERROR' -e 'BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 2 -e 'ERROR' -e 'BENCH FAIL' $$log; echo "clock gates: FAIL in run $$run, see $$log"; failed=1; fi; \
	done; test -z "$$failed" && echo "clock gates: PASS"

# Control outputs known after reset, on the RTL of the top and of the slice
RESET_X_FILES = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v rtl/spine/*.v)) rtl/mattagami_fbc.v \
                $(SIM_MODELS) tests/reset_x_tb.sv
reset-x:
	@$(call run_each,reset-x-top reset-x-slice,reset x)

reset-x-top reset-x-slice: reset-x-%:
	@mkdir -p $(CHECK_BUILD)
	printf '%s\n' $(RESET_X_FILES) > $(CHECK_BUILD)/reset_x.f
	$(call sim_four_state,$(CHECK_BUILD)/reset_x.f,reset_x_tb,$(call sim_parameter,TOP,$(if $(filter top,$*),1,0)), \
	  $(CHECK_BUILD)/reset_x_$*.log); $(call sim_judge,$(CHECK_BUILD)/reset_x_$*.log,reset x)
