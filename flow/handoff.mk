# Hand-off views, clock reports and timing abstracts of both levels

HANDOFF = build/handoff

# The top that is handed off
HANDOFF_TOP = $(TOP_BUILD)

# Name a file that sign-off built by its full path
# Make then takes it as it is and never looks at the rules that made it. Through those rules the
# stamps of the layout stages would be looked at again, and make can redo a stage whose stamp
# did not change.
signed_off = $(abspath $(1))

# Libraries of the top at the typical corner, the slices by their typical view
TOP_TYP_LIBS = $(TYP_LIBS) $(BUFFER_LIB) $(SLICE)/fbc_slice_typ.lib
export TOP_TYP_LIBS

.PHONY: handoff top_views clock-reports abstract-vs-flat handoff-record

# Constraints of the timing models
# The driving cells are left out: they name the slow library, and a model counts their delay
# into every arc, the clock port's too.
drop_driving_cells = sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new && \
  if grep -n set_driving_cell $@.new; then echo "$@: a driving cell is left"; exit 1; fi && mv $@.new $@

$(SLICE)/views.sdc: $(SLICE_SDC)
	$(drop_driving_cells)

$(HANDOFF_TOP)/views.sdc: $(TOP_FUNC_SDC)
	$(drop_driving_cells)

# Slice views: the timing models from those constraints, and each mode's constraints as timed
$(SLICE_VIEWS): export VIEW_SDC = $(SLICE)/views.sdc
$(foreach view,slow fast typ,$(SLICE)/views_$(view).stamp): $(SLICE)/views.sdc

$(SLICE)/fbc_slice.%.sdc: $(SLICE)/views_%.stamp
	VIEW=$* VIEW_SDC=constraints/fbc_slice.$*.sdc DESIGN_DIR=$(SLICE) \
	$(call run_stage,flow/slice/views.tcl,$(SLICE)/views_$*.log)

SLICE_MODE_INPUTS = $(call signed_off,$(SLICE)/final.odb $(SLICE)/final.spef) flow/slice/views.tcl $(FLOW_COMMON)
$(SLICE)/views_func.stamp $(SLICE)/views_shift.stamp: STAMP_WORDS = $(SLOW_LIBS) $(FAST_LIBS)
$(SLICE)/views_func.stamp: $(SLICE_MODE_INPUTS) $(SLICE_SDC)
$(SLICE)/views_shift.stamp: $(SLICE_MODE_INPUTS) $(SLICE_SHIFT_SDC)

# Top views, each written in a session of its own
TOP_VIEWS = $(HANDOFF_TOP)/mattagami_fbc.lef $(foreach view,slow fast typ,$(HANDOFF_TOP)/mattagami_fbc_$(view).lib) \
            $(HANDOFF_TOP)/mattagami_fbc.func.sdc $(HANDOFF_TOP)/mattagami_fbc.shift.sdc
top_views: $(TOP_VIEWS)

$(HANDOFF_TOP)/mattagami_fbc.lef: $(HANDOFF_TOP)/views_lef.stamp
	VIEW=lef TOP_BUILD=$(HANDOFF_TOP) $(call run_stage,$(TOP_FLOW)/views.tcl,$(HANDOFF_TOP)/views_lef.log)
$(HANDOFF_TOP)/mattagami_fbc_%.lib: $(HANDOFF_TOP)/views_%.stamp
	VIEW=$* VIEW_SDC=$(HANDOFF_TOP)/views.sdc TOP_BUILD=$(HANDOFF_TOP) $(call run_stage,$(TOP_FLOW)/views.tcl,$(HANDOFF_TOP)/views_$*.log)
$(HANDOFF_TOP)/mattagami_fbc.%.sdc: $(HANDOFF_TOP)/views_%.stamp
	VIEW=$* VIEW_SDC=constraints/mattagami_fbc.$*.sdc TOP_BUILD=$(HANDOFF_TOP) $(call run_stage,$(TOP_FLOW)/views.tcl,$(HANDOFF_TOP)/views_$*.log)

TOP_DATABASE = $(call signed_off,$(HANDOFF_TOP)/finish.odb)
TOP_VIEW_INPUTS = $(TOP_DATABASE) $(call signed_off,$(HANDOFF_TOP)/final.spef) $(TOP_FLOW)/views.tcl
SLICE_LIBS_SIGNED = $(call signed_off,$(SLICE_SLOW_LIB) $(SLICE_FAST_LIB))
$(HANDOFF_TOP)/views_lef.stamp: STAMP_WORDS =
$(HANDOFF_TOP)/views_lef.stamp: $(TOP_DATABASE) $(TOP_FLOW)/views.tcl
$(HANDOFF_TOP)/views_slow.stamp: STAMP_WORDS = $(TOP_SLOW_LIBS)
$(HANDOFF_TOP)/views_slow.stamp: $(TOP_VIEW_INPUTS) $(HANDOFF_TOP)/views.sdc $(call signed_off,$(SLICE_SLOW_LIB))
$(HANDOFF_TOP)/views_fast.stamp: STAMP_WORDS = $(TOP_FAST_LIBS)
$(HANDOFF_TOP)/views_fast.stamp: $(TOP_VIEW_INPUTS) $(HANDOFF_TOP)/views.sdc $(call signed_off,$(SLICE_FAST_LIB))
$(HANDOFF_TOP)/views_typ.stamp: STAMP_WORDS = $(TOP_TYP_LIBS)
$(HANDOFF_TOP)/views_typ.stamp: $(TOP_VIEW_INPUTS) $(HANDOFF_TOP)/views.sdc $(call signed_off,$(SLICE)/fbc_slice_typ.lib)
$(HANDOFF_TOP)/views_func.stamp $(HANDOFF_TOP)/views_shift.stamp: STAMP_WORDS = $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS)
$(HANDOFF_TOP)/views_func.stamp: $(TOP_VIEW_INPUTS) $(TOP_FUNC_SDC) $(SLICE_LIBS_SIGNED)
$(HANDOFF_TOP)/views_shift.stamp: $(TOP_VIEW_INPUTS) $(TOP_SHIFT_SDC) $(SLICE_LIBS_SIGNED)

# Ports that the timing models leave without an arc. The scan and test controls are held at 0 in
# mission mode, ahb_htrans[0] drives nothing, and the other ports are outputs that the netlist ties:
# the code format fixes some bits of the slice's code length and width, the AHB response is always
# OKAY, and a burst is 32-byte aligned and at most 4 beats long.
UNTIMED_fbc_slice = scan_en test_mode pk_bits[0] pk_bits[1] pk_bits[2] pk_bits[3] pk_bits[7] pk_code[8]
UNTIMED_mattagami_fbc = scan_en test_mode ahb_htrans[0] ahb_hresp \
  $(foreach bit,0 1 2 3 4,m_axi_awaddr[$(bit)]) $(foreach bit,2 3 4 5 6 7,m_axi_awlen[$(bit)])

# Read a view back with the level's netlist (kind, level), and keep the result lines
VIEW_CHECKS = $(HANDOFF)/checks
VIEW_CHECK_SCRIPTS = scripts/check_views.tcl scripts/check_common.tcl
check_view = mkdir -p $(VIEW_CHECKS) && VIEW_KIND=$(1) VIEW_FILE=$< VIEW_CELL=$(2) VIEW_NETLIST=$(HANDOFF)/$(2)/$(2).v \
  VIEW_UNTIMED='$(UNTIMED_$(2))' CHECK_OUT=$(VIEW_CHECKS) $(PNR) -log $@.log scripts/check_views.tcl > /dev/null 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|Error)|^check_views' $@.log; test $$status -eq 0 && grep '^PASS' $@.log > $@

# Collect a file into the hand-off folder, as a link where the file system allows
handoff_file = mkdir -p $(dir $@) && { ln -f $< $@ 2>/dev/null || cp $< $@; }

# The hand-off folder of one level (level, its build folder, the folder of its LEF and Liberty).
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call signed_off,$(2)/final.gds) ; $$(handoff_file)
$(HANDOFF)/$(1)/$(1).lef: $(3)/$(1).lef ; $$(handoff_file)
$(HANDOFF)/$(1)/$(1)_%.lib: $(3)/$(1)_%.lib ; $$(handoff_file)
$(HANDOFF)/$(1)/$(1).v: $(call signed_off,$(2)/final.v) ; $$(handoff_file)
$(HANDOFF)/$(1)/$(1)_%.spef: $(call signed_off,$(2)/final.spef) ; $$(handoff_file)
$(HANDOFF)/$(1)/$(1).%.sdc: $(2)/$(1).%.sdc ; $$(handoff_file)

$(VIEW_CHECKS)/$(1).lef.check: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(VIEW_CHECK_SCRIPTS)
	$$(call check_view,lef,$(1))
$(VIEW_CHECKS)/$(1)_%.lib.check: $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).v $(VIEW_CHECK_SCRIPTS)
	$$(call check_view,liberty,$(1))

$(HANDOFF)/$(1)/$(1).spares.csv: $(call signed_off,$(2)/final.def) scripts/spare_list.py
	mkdir -p $$(dir $$@) && python3 scripts/spare_list.py --def $$< $$(SPARE_MAP_$(1)) --write $$@
$(VIEW_CHECKS)/$(1).spares.check: $(HANDOFF)/$(1)/$(1).spares.csv $(call signed_off,$(2)/final.def) scripts/spare_list.py
	mkdir -p $(VIEW_CHECKS) && python3 scripts/spare_list.py --def $(2)/final.def $$(SPARE_MAP_$(1)) --check $$< > $$@.log; \
	status=$$$$?; cat $$@.log; test $$$$status -eq 0 && grep '^PASS' $$@.log > $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1), .gds .lef .v .func.sdc .shift.sdc \
  _slow.lib _fast.lib _typ.lib _slow.spef _fast.spef _typ.spef .spares.csv)
VIEW_CHECK_FILES += $(addprefix $(VIEW_CHECKS)/$(1), .lef.check _slow.lib.check _fast.lib.check _typ.lib.check .spares.check)
endef
$(eval $(call handoff_level,fbc_slice,$(SLICE),$(call signed_off,$(SLICE))))
$(eval $(call handoff_level,mattagami_fbc,$(HANDOFF_TOP),$(HANDOFF_TOP)))

handoff: $(HANDOFF_FILES) $(VIEW_CHECK_FILES) clock-reports abstract-vs-flat
	@echo "handoff: views, read-back checks and clock reports of both levels in $(HANDOFF)"

# Clock reports, from the own clock checks at SS and FF run again into the hand-off folder
CLOCK_BUILD = $(HANDOFF)/clocks
CLOCK_REPORTS = $(HANDOFF)/fbc_slice/fbc_slice.clock.rpt $(HANDOFF)/mattagami_fbc/mattagami_fbc.clock.rpt
clock-reports: $(CLOCK_REPORTS)

# Keep the report lines of a level's logs (level, check target, log name)
clock_report = mkdir -p $(CLOCK_BUILD) $(dir $@) && \
  $(MAKE) --no-print-directory $(2) CHECK_BUILD=$(CLOCK_BUILD) CHECK_TOP=$(HANDOFF_TOP) > $(CLOCK_BUILD)/$(3).out 2>&1 \
  || { grep -h -E '^(FAIL|Error)|check_clocks' $(CLOCK_BUILD)/$(3)_*.log; echo "clock-reports: FAIL, see $(CLOCK_BUILD)"; exit 1; } && \
  { echo "Clock report of $(1), from scripts/check_clocks.tcl at SS and then FF (make clock-reports)"; \
    for corner in slow fast; do echo; grep -E '^(clocks:|PASS|FAIL|SKIP)' $(CLOCK_BUILD)/$(3)_$$corner.log \
    | grep -v -E '^clocks: (reading|linking)'; done; } > $@

CLOCK_SCRIPTS = scripts/check_clocks.tcl scripts/check_common.tcl
SLICE_SIGNED = $(call signed_off,$(SLICE)/14_final.odb $(SLICE)/final.spef $(SLICE)/final.v)
TOP_NETLIST_SIGNED = $(call signed_off,$(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef)
$(HANDOFF)/fbc_slice/fbc_slice.clock.rpt: $(SLICE_SIGNED) $(SLICE_SDC) $(CLOCK_SCRIPTS)
	$(call clock_report,fbc_slice,check-clocks-slice,clocks_slice)
$(HANDOFF)/mattagami_fbc/mattagami_fbc.clock.rpt: $(TOP_NETLIST_SIGNED) $(SLICE_SIGNED) $(TOP_FUNC_SDC) $(CLOCK_SCRIPTS)
	$(call clock_report,mattagami_fbc,check-clocks-top,clocks_top)

# The top timed with the slices' views against flat timing, on the paths across the slices' edges.
# Flat timing in mission mode writes the slack at the slices' pins, as it does in sign-off.
abstract-vs-flat: $(HANDOFF_TOP)/abstract_vs_flat.rpt

$(HANDOFF_TOP)/flat_timing.func.boundary: $(TOP_NETLIST_SIGNED) $(SLICE_SIGNED) $(TOP_FUNC_SDC) \
  scripts/flat_timing.tcl scripts/boundary_slack.tcl
	FLAT_MODE=func TOP_BUILD=$(HANDOFF_TOP) $(call run_stage,scripts/flat_timing.tcl,$(HANDOFF_TOP)/flat_timing.func.log)

$(HANDOFF_TOP)/abstract_vs_flat.rpt: $(HANDOFF_TOP)/flat_timing.func.boundary $(TOP_NETLIST_SIGNED) $(SLICE_LIBS_SIGNED) \
  $(TOP_FUNC_SDC) scripts/abstract_timing.tcl scripts/boundary_slack.tcl
	TOP_BUILD=$(HANDOFF_TOP) $(call run_stage,scripts/abstract_timing.tcl,$(HANDOFF_TOP)/abstract_timing.log)

# Commit-ready excerpts of the reports, which name the runs that made them, for example
# make handoff-record SLICE_RUN=s24 TOP_RUN=t24
RECORD_FILTER = grep -v -E 'SPEF annotation|unannotated drivers|worst pair'
handoff-record: $(CLOCK_REPORTS) $(VIEW_CHECK_FILES) $(HANDOFF_TOP)/abstract_vs_flat.rpt
	@test -n "$(SLICE_RUN)" -a -n "$(TOP_RUN)" || { echo "handoff-record: name the runs, as in SLICE_RUN=s24 TOP_RUN=t24"; exit 1; }
	{ echo "Clock report of the slice of run $(SLICE_RUN), written by 'make handoff-record' from 'make clock-reports' (scripts/check_clocks.tcl at SS, then FF, on extracted parasitics)"; \
	  tail -n +2 $(HANDOFF)/fbc_slice/fbc_slice.clock.rpt | $(RECORD_FILTER); } > runs/fbc_slice.clock.txt
	{ echo "Clock report of the top of run $(TOP_RUN) with slice run $(SLICE_RUN), written by 'make handoff-record' from 'make clock-reports' (scripts/check_clocks.tcl at SS, then FF, on extracted parasitics of both levels). Latencies count from the core_clk port."; \
	  tail -n +2 $(HANDOFF)/mattagami_fbc/mattagami_fbc.clock.rpt | $(RECORD_FILTER); } > runs/mattagami_fbc.clock.txt
	{ echo "Read-back of the hand-off views of slice run $(SLICE_RUN) and top run $(TOP_RUN), and the top timed on the slice views against flat timing, written by 'make handoff-record' from 'make handoff'"; \
	  for check in $(VIEW_CHECK_FILES); do echo; echo "$$(basename $$check .check):"; cat $$check; done; \
	  echo; head -4 $(HANDOFF_TOP)/abstract_vs_flat.rpt; } > runs/handoff_checks.txt
