# Top level layout

TOP_BUILD = build/mattagami_fbc
TOP_FLOW = flow/top

# Slice views from the slice flow
SLICE_LEF ?= build/fbc_slice/fbc_slice.lef
SLICE_GDS ?= build/fbc_slice/final.gds
SLICE_SLOW_LIB ?= build/fbc_slice/fbc_slice_slow.lib
SLICE_FAST_LIB ?= build/fbc_slice/fbc_slice_fast.lib
SLICE_NETLIST ?= build/fbc_slice/final.v
SLICE_SPEF_SLOW ?= build/fbc_slice/final.spef
SLICE_SPEF_FAST ?= build/fbc_slice/final.spef

# Burst-buffer SRAM and slice views, on top of the standard cells
BUFFER_LIB = $(LIB_DIR)/fakeram7_64x256.lib
TOP_MACRO_LIBS = $(BUFFER_LIB)
TOP_MACRO_LEFS = $(LEF_DIR)/fakeram7_64x256.lef $(SLICE_LEF)
TOP_SLOW_LIBS = $(SLOW_LIBS) $(BUFFER_LIB) $(SLICE_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(BUFFER_LIB) $(SLICE_FAST_LIB)

# Scan flops come in after the floorplan, so repairs may size them
TOP_DONT_USE = $(filter-out SDF*,$(DONT_USE))

TOP_FUNC_SDC = constraints/mattagami_fbc.func.sdc
TOP_SHIFT_SDC = constraints/mattagami_fbc.shift.sdc
TOP_NETLIST = $(TOP_BUILD)/synth.v
TOP_COMMON = $(TOP_FLOW)/read.tcl $(TOP_FLOW)/report.tcl flow/common/spares.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
             $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(LAYOUT_HOOKS)

export TOP_BUILD TOP_FLOW TOP_MACRO_LEFS TOP_SLOW_LIBS TOP_FAST_LIBS TOP_DONT_USE
export TOP_FUNC_SDC TOP_SHIFT_SDC TOP_NETLIST

# Stages, each from the database of the one before. A stage is redone when the hash
# of its inputs in its stamp changes, not their dates. Port budgets follow the clock
# tree from routing on; each stage sets this itself, since make passes a target's
# variables on to the prerequisites that it builds.
top: $(TOP_BUILD)/finish.odb

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.odb $(TOP_BUILD)/cts.odb: export TOP_TREE = 0
$(TOP_BUILD)/global_route.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/clock_eco.odb $(TOP_BUILD)/power_eco.odb $(TOP_BUILD)/finish.odb: export TOP_TREE = 1
$(TOP_BUILD)/floorplan.odb: export TOP_FROM = netlist
$(TOP_BUILD)/pdn.odb: export TOP_FROM = $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.odb: export TOP_FROM = $(TOP_BUILD)/pdn.odb
$(TOP_BUILD)/cts.odb: export TOP_FROM = $(TOP_BUILD)/place.odb
$(TOP_BUILD)/global_route.odb: export TOP_FROM = $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/route.odb: export TOP_FROM = $(TOP_BUILD)/global_route.odb
$(TOP_BUILD)/clock_eco.odb: export TOP_FROM = $(TOP_BUILD)/route.odb
$(TOP_BUILD)/power_eco.odb: export TOP_FROM = $(TOP_BUILD)/clock_eco.odb
$(TOP_BUILD)/finish.odb: export TOP_FROM = $(TOP_BUILD)/power_eco.odb

TOP_STAMP_WORDS = $(TOP_MACRO_LEFS) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(TOP_DONT_USE)
$(foreach stage,floorplan pdn place cts global_route route clock_eco power_eco finish,$(TOP_BUILD)/$(stage).stamp): STAMP_WORDS = $(TOP_STAMP_WORDS)
$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_COMMON)
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_COMMON)
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_FLOW)/cts.tcl flow/common/clock.tcl flow/common/scan.tcl $(TOP_COMMON)
$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_COMMON)
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/global_route.odb $(TOP_FLOW)/route.tcl $(TOP_COMMON)
$(TOP_BUILD)/clock_eco.stamp: $(TOP_BUILD)/route.odb $(TOP_FLOW)/clock_eco.tcl flow/common/clock.tcl $(TOP_COMMON)
$(TOP_BUILD)/power_eco.stamp: $(TOP_BUILD)/clock_eco.odb $(TOP_FLOW)/power_eco.tcl $(TOP_COMMON)
$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/power_eco.odb $(TOP_FLOW)/finish.tcl flow/checks/gate.tcl $(TOP_COMMON)

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	@mkdir -p $(TOP_BUILD)
	$(call run_stage,$(TOP_FLOW)/$*.tcl,$(TOP_BUILD)/$*.log)

# The layout's outputs, written by the stages
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.odb ;
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/finish.rpt: $(TOP_BUILD)/finish.odb ;

# GDS: the routed DEF with the cells' and the slice's layouts merged in
$(TOP_BUILD)/gds.stamp: STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CELL_GDS)
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(SLICE_GDS) $(SLICE_LEF) scripts/merge_gds.py
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(call merge_gds,$(TOP_BUILD)/final.def,$(TOP_MACRO_LEFS),$(SLICE_GDS),$@)

export SLICE_NETLIST SLICE_SPEF_SLOW SLICE_SPEF_FAST LIB_DIR
# Flat timing across the levels, one session a mode, both run even if the first fails
top_flat_timing: $(TOP_BUILD)/finish.odb $(SLICE_NETLIST) $(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST) scripts/flat_timing.tcl
	@status=0; for mode in func shift; do \
	  FLAT_MODE=$$mode $(call run_stage,scripts/flat_timing.tcl,$(TOP_BUILD)/flat_timing.$$mode.log) || status=1; \
	done; exit $$status

.PHONY: top top_flat_timing
.PRECIOUS: $(TOP_BUILD)/%.odb $(TOP_BUILD)/%.stamp
