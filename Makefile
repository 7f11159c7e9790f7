# Mattagami-FBC build

include tools/tools.mk

SLICE = build/fbc_slice
TOP = build/mattagami_fbc

SLICE_RTL = rtl/common/fbc_clock_gate.v rtl/common/fbc_sram_256x128.v rtl/common/fbc_sram_256x64.v \
            $(sort $(wildcard rtl/slice/*.v))
TOP_RTL = $(sort $(wildcard rtl/common/*.v rtl/spine/*.v)) rtl/mattagami_fbc.v

FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS)

# Settings that the stage scripts read
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS LAYER_TECH RC_RULES
export SLOW_LIBS FAST_LIBS TYP_LIBS DONT_USE THREADS
export SLICE_SDC = constraints/fbc_slice.func.sdc
export SLICE_SHIFT_SDC = constraints/fbc_slice.shift.sdc

.PHONY: all synth slice slice_views slice_early
all: slice

synth: $(SLICE)/synth.v $(TOP)/synth.v

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a target
# that depends on it is redone when its inputs' content changes, not their dates.
%.stamp:
	@mkdir -p $(dir $@)
	@( for input in $^; do sha256sum $$input; done; echo '$(STAMP_WORDS)' ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

# Keep stamps and stage databases between runs
.SECONDARY:

# Make passes a target's variables on to the prerequisites that it builds, so every stamp
# names its own words. Otherwise a stage's stamp would change with the goal that asked for it.
SLICE_STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE)
$(SLICE)/%.stamp: STAMP_WORDS = $(SLICE_STAMP_WORDS)

# Synthesis of the slice
$(SLICE)/synth.stamp: STAMP_WORDS = $(SLICE_RTL) $(SLOW_LIBS) $(DONT_USE)
$(SLICE)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,fbc_slice,$(SLICE_RTL),$(SLOW_LIBS),$(SLICE_SDC),$@)

# Synthesis of the top, with the slice as a hardened block by its slow view
TOP_LIBS = $(call cell_libs,SS) $(TOP_MACRO_LIBS) $(SLICE)/fbc_slice_slow.lib
$(TOP)/synth.stamp: STAMP_WORDS = $(TOP_RTL) $(TOP_LIBS) $(DONT_USE)
$(TOP)/synth.stamp: $(TOP_RTL) $(SLICE)/fbc_slice_slow.lib constraints/mattagami_fbc.func.sdc tools/synth.tcl
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,mattagami_fbc,$(TOP_RTL),$(TOP_LIBS),constraints/mattagami_fbc.func.sdc,$@)

# Slice layout, one database a stage, each stage reading the one before
slice: $(SLICE)/14_final.odb

$(SLICE)/%.odb: export DESIGN_DIR = $(SLICE)
$(SLICE)/%.odb: export DESIGN_SDC = $(SLICE_SDC)
$(SLICE)/%.odb: export SHIFT_SDC = $(SLICE_SHIFT_SDC)
$(SLICE)/%.odb: $(SLICE)/%.stamp
	$(call run_stage,flow/slice/$*.tcl,$(SLICE)/$*.log)

$(SLICE)/1_floorplan.stamp: $(SLICE)/synth.v $(SLICE_SDC) flow/slice/1_floorplan.tcl $(FLOW_COMMON)
$(SLICE)/2_power.stamp: $(SLICE)/1_floorplan.odb flow/slice/2_power.tcl $(FLOW_COMMON)
$(SLICE)/3_pins.stamp: $(SLICE)/2_power.odb flow/slice/3_pins.tcl $(FLOW_COMMON)
$(SLICE)/4_scan_swap.stamp: $(SLICE)/3_pins.odb flow/slice/4_scan_swap.tcl $(FLOW_COMMON)
$(SLICE)/5_global_place.stamp: $(SLICE)/4_scan_swap.odb flow/slice/5_global_place.tcl $(FLOW_COMMON)
$(SLICE)/6_spares.stamp: $(SLICE)/5_global_place.odb flow/slice/6_spares.tcl $(FLOW_COMMON)
$(SLICE)/7_scan_stitch.stamp: $(SLICE)/6_spares.odb flow/slice/7_scan_stitch.tcl $(FLOW_COMMON)
$(SLICE)/8_place_repair.stamp: $(SLICE)/7_scan_stitch.odb flow/slice/8_place_repair.tcl $(FLOW_COMMON)
$(SLICE)/9_clock_tree.stamp: $(SLICE)/8_place_repair.odb flow/slice/9_clock_tree.tcl $(FLOW_COMMON)
$(SLICE)/10_post_tree.stamp: $(SLICE)/9_clock_tree.odb $(SLICE_SHIFT_SDC) flow/slice/10_post_tree.tcl $(FLOW_COMMON)
$(SLICE)/11_global_route.stamp: $(SLICE)/10_post_tree.odb flow/slice/11_global_route.tcl $(FLOW_COMMON)
$(SLICE)/12_detail_route.stamp: $(SLICE)/11_global_route.odb flow/slice/12_detail_route.tcl $(FLOW_COMMON)
$(SLICE)/13_fill.stamp: $(SLICE)/12_detail_route.odb flow/slice/13_fill.tcl $(FLOW_COMMON)
$(SLICE)/14_final.stamp: $(SLICE)/13_fill.odb flow/slice/14_final.tcl flow/checks/gate.tcl $(FLOW_COMMON)
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/14_final.odb ;

# Merge the cells' layouts into the routed DEF. The SRAM views have no drawn layout.
PYTHON_EXE ?= /opt/eda/bin/python
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(LAYER_TECH) \
  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(2)) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --block ,$(3)) \
  --allow-empty '^fakeram' --out $(4) > $(4).log 2>&1 || { cat $(4).log; exit 1; }

$(SLICE)/gds.stamp: STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
$(SLICE)/gds.stamp: $(SLICE)/final.def scripts/merge_gds.py
$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(call merge_gds,$(SLICE)/final.def,$(MACRO_LEFS),,$@)

# Hand-off views, each written in a session of its own
SLICE_VIEWS = $(SLICE)/fbc_slice.lef $(SLICE)/fbc_slice_slow.lib $(SLICE)/fbc_slice_fast.lib $(SLICE)/fbc_slice_typ.lib
slice_views: $(SLICE_VIEWS)

$(SLICE)/fbc_slice.lef: $(SLICE)/views_lef.stamp
	VIEW=lef DESIGN_DIR=$(SLICE) DESIGN_SDC=$(SLICE_SDC) $(call run_stage,flow/slice/views.tcl,$(SLICE)/views_lef.log)
$(SLICE)/fbc_slice_%.lib: $(SLICE)/views_%.stamp
	VIEW=$* DESIGN_DIR=$(SLICE) DESIGN_SDC=$(SLICE_SDC) $(call run_stage,flow/slice/views.tcl,$(SLICE)/views_$*.log)
$(foreach view,lef slow fast typ,$(SLICE)/views_$(view).stamp): $(SLICE)/14_final.odb $(SLICE_SDC) flow/slice/views.tcl $(FLOW_COMMON)

# Early sign-off of the placed slice
slice_early: $(SLICE)/10_post_tree.odb
	signoff run -j $(THREADS) signoff/fbc_slice.toml --early $(SLICE)/placed.def --out build/signoff/fbc_slice.early

# Top level, the project's own checks and the equivalence check
include flow/top/top.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/paths.mk
include tools/equivalence.mk

# Continuous integration: the README's test command
CI_OUT = build/signoff/ci
.PHONY: ci ci_model ci_function ci_slice_flow ci_top_flow

ci: ci_model ci_function ci_slice_flow ci_top_flow
	@echo "ci: PASS"

ci_model:
	python3 model/check_model.py
	$(MAKE) lanes-check reset-x clock-gates
	BENCH_BUILD=build/h_checks/slice tests/run_bench.sh sim slice

ci_function:
	signoff run -j $(THREADS) signoff/fbc_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fbc_slice.function
	signoff run -j $(THREADS) signoff/mattagami_fbc.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mattagami_fbc.function

ci_slice_flow: $(SLICE)/14_final.odb
	python3 scripts/ci_gate.py --level fbc_slice --report $(SLICE)/14_final.rpt --logs $(SLICE)/*.log
	python3 scripts/check_floorplan.py --level slice --def $(SLICE)/final.def
	signoff run -j $(THREADS) signoff/fbc_slice.toml --early $(SLICE)/placed.def --out $(CI_OUT)/fbc_slice.early
	$(MAKE) equiv-slice

ci_top_flow: $(TOP_BUILD)/finish.odb slice_views
	python3 scripts/ci_gate.py --level mattagami_fbc --report $(TOP_BUILD)/finish.rpt --logs $(TOP_BUILD)/*.log
	python3 scripts/check_floorplan.py --level top --def $(TOP_BUILD)/final.def --lef $(SLICE)/fbc_slice.lef
	signoff run -j $(THREADS) signoff/mattagami_fbc.toml --early $(TOP_BUILD)/placed.def --out $(CI_OUT)/mattagami_fbc.early
	$(MAKE) equiv-top

# Layout pictures: macros, cell density and pins, drawn by KLayout without a display. The large
# pictures add the clock tree and a legend.
pictures: runs/fbc_slice.png runs/mattagami_fbc.png runs/fbc_slice.large.png runs/mattagami_fbc.large.png

LARGE_PICTURE = PICTURE_LONG_SIDE=1200 PICTURE_SHADES=8 PICTURE_CLOCK=1 PICTURE_LEGEND=1

runs/fbc_slice.png: $(SLICE)/final.def scripts/layout_picture.py scripts/check_floorplan.py
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=120 $(PYTHON_EXE) scripts/layout_picture.py

runs/fbc_slice.large.png: $(SLICE)/final.def scripts/layout_picture.py scripts/check_floorplan.py
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_BIN=1.08 $(LARGE_PICTURE) $(PYTHON_EXE) scripts/layout_picture.py

runs/mattagami_fbc.png: $(TOP)/final.def scripts/layout_picture.py scripts/check_floorplan.py
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=200 PICTURE_BIN=4 PICTURE_LEFS="$(SLICE)/fbc_slice.lef" \
	  $(PYTHON_EXE) scripts/layout_picture.py

runs/mattagami_fbc.large.png: $(TOP)/final.def scripts/layout_picture.py scripts/check_floorplan.py
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_BIN=2.16 PICTURE_LEFS="$(SLICE)/fbc_slice.lef" $(LARGE_PICTURE) \
	  $(PYTHON_EXE) scripts/layout_picture.py

.PHONY: pictures

# Sign-off of every level from a clean checkout, then the project's own checks.
# The record check compares the run's figures with runs/signoff.csv. After a change to the
# design, run with SIGNOFF_FLAGS=--record to write the new figures there, and commit them.
SIGNOFF_FLAGS ?=
.PHONY: signoff

# Build a release at four threads alone. The router's results repeat exactly only at one thread
# count, and the base-layer fingerprints in eco/ were taken at this one.
RELEASE_THREADS = 4
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(THREADS),$(RELEASE_THREADS))
$(error signoff: a release is built at THREADS=$(RELEASE_THREADS), not $(THREADS))
endif
endif

signoff: $(SLICE)/final.gds slice_views $(TOP_BUILD)/final.gds
	@mkdir -p build/signoff && rm -f build/signoff/failed_steps
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/fbc_slice.toml --out build/signoff/fbc_slice || echo fbc_slice >> build/signoff/failed_steps
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/mattagami_fbc.toml --out build/signoff/mattagami_fbc || echo mattagami_fbc >> build/signoff/failed_steps
	$(MAKE) top_flat_timing || echo top_flat_timing >> build/signoff/failed_steps
	$(MAKE) own-checks || echo own-checks >> build/signoff/failed_steps
	@if [ -s build/signoff/failed_steps ]; then echo "sign-off steps: FAIL in" $$(cat build/signoff/failed_steps); exit 1; fi
	@echo "sign-off steps: all passed"
