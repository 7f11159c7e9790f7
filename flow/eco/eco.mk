# Metal-only ECO on the released top: the ID register of release 1.4.1

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_MAP = eco/id_register.map.csv
ECO_PATCHES = eco/id_register.rtl.patch eco/id_register.tb.patch
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_START = $(TOP_BUILD)/finish.odb

# Layers of the new routes. The old routes of the changed nets also used M4 and its vias,
# so M5 and above keep the released masks.
ECO_ROUTE_LAYERS = M1,M2,M3,VIA12,VIA23

export ECO_MAP

.PHONY: eco eco-sources eco-start eco_flat_timing

eco: $(ECO)/final.gds

# Patched copy of the released RTL and testbench
$(ECO)/src.stamp: STAMP_WORDS =
$(ECO)/src.stamp: $(TOP_RTL) tb/mattagami_fbc_tb.sv $(ECO_PATCHES)
$(ECO_SRC)/patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@
eco-sources: $(ECO_SRC)/patched
$(ECO_TOP_RTL) $(ECO_SRC)/tb/mattagami_fbc_tb.sv: $(ECO_SRC)/patched ;

# Synthesis of the patched RTL with the released script, for equivalence
$(ECO)/synth.stamp: STAMP_WORDS = $(TOP_LIBS) $(DONT_USE)
$(ECO)/synth.stamp: $(ECO_SRC)/patched $(SLICE)/fbc_slice_slow.lib constraints/mattagami_fbc.func.sdc tools/synth.tcl
$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call synthesize,mattagami_fbc,$(ECO_TOP_RTL),$(TOP_LIBS),constraints/mattagami_fbc.func.sdc,$@)

# The rebuilt release must carry release 1.4's cells and metal at both levels
$(ECO)/start.stamp: STAMP_WORDS =
$(ECO)/start.stamp: $(SLICE)/final.def $(SLICE)/final.gds $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds \
                    eco/fbc_slice.base.txt eco/mattagami_fbc.base.txt scripts/base_fingerprint.py
$(ECO)/start.ok: $(ECO)/start.stamp
	$(MAKE) --no-print-directory check-base-slice check-base-top
	touch $@
eco-start: $(ECO)/start.ok

# Edit on the released database: spares joined, read-data nets cut, changed wires removed
$(ECO)/edit.stamp: STAMP_WORDS =
$(ECO)/edit.stamp: $(ECO)/start.ok $(ECO_START) $(ECO_MAP) flow/eco/edit.tcl
$(ECO)/edit.odb $(ECO)/edit.def $(ECO)/changed_nets.txt: $(ECO)/edit.stamp
	ECO_START=$(ECO_START) ECO_BUILD=$(ECO) $(call run_stage,flow/eco/edit.tcl,$(ECO)/edit.log)

# Route of the changed nets in a scratch database, every other wire held
$(ECO)/route.stamp: STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
$(ECO)/route.stamp: $(ECO)/edit.def $(ECO)/changed_nets.txt flow/eco/route.tcl
$(ECO)/route.def: $(ECO)/route.stamp
	ECO_BUILD=$(ECO) $(call run_stage,flow/eco/route.tcl,$(ECO)/route.log)

# New routes spliced into the edited layout
$(ECO)/spliced.def: $(ECO)/route.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --base $(ECO)/edit.def --routes $(ECO)/route.def \
	  --nets $(ECO)/changed_nets.txt --layers $(ECO_ROUTE_LAYERS) --drop-rule CTS_NDR_0 --out $@

$(ECO)/routed.stamp: STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
$(ECO)/routed.stamp: $(ECO)/spliced.def flow/eco/splice.tcl
$(ECO)/routed.odb: $(ECO)/routed.stamp
	ECO_BUILD=$(ECO) $(call run_stage,flow/eco/splice.tcl,$(ECO)/splice.log)

# Checks, extraction and outputs
$(ECO)/finish.stamp: STAMP_WORDS = $(TOP_STAMP_WORDS)
$(ECO)/finish.stamp: $(ECO)/routed.odb flow/eco/finish.tcl flow/eco/rule_spacing.tcl flow/checks/gate.tcl $(TOP_COMMON)
$(ECO)/finish.odb: $(ECO)/finish.stamp
	TOP_BUILD=$(ECO) TOP_FROM=$(ECO)/routed.odb TOP_TREE=1 ECO_BUILD=$(ECO) $(call run_stage,flow/eco/finish.tcl,$(ECO)/finish.log)
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/finish.rpt: $(ECO)/finish.odb ;

$(ECO)/gds.stamp: STAMP_WORDS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CELL_GDS)
$(ECO)/gds.stamp: $(ECO)/final.def $(SLICE_GDS) $(SLICE_LEF) scripts/merge_gds.py
$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call merge_gds,$(ECO)/final.def,$(TOP_MACRO_LEFS),$(SLICE_GDS),$@)

# Flat timing of the ECO's top with the released slices, both modes
eco_flat_timing: $(ECO)/finish.odb $(SLICE_NETLIST) $(SLICE_SPEF_SLOW) $(SLICE_SPEF_FAST) scripts/flat_timing.tcl
	@status=0; for mode in func shift; do \
	  FLAT_MODE=$$mode TOP_BUILD=$(ECO) $(call run_stage,scripts/flat_timing.tcl,$(ECO)/flat_timing.$$mode.log) || status=1; \
	done; exit $$status

.PRECIOUS: $(ECO)/%.odb $(ECO)/%.stamp

# Masks of the ECO: the GDS layers whose digests differ from release 1.4's. Only routing
# layers and vias may change.
$(ECO)/masks.txt: $(ECO)/final.gds eco/mattagami_fbc.base.txt scripts/base_fingerprint.py
	$(call base_fingerprint,$(ECO)) --write $(ECO)/mattagami_fbc.base.txt > $(ECO)/masks.log
	$(PYTHON_EXE) scripts/base_fingerprint.py --tech $(LAYER_TECH) \
	  --compare eco/mattagami_fbc.base.txt $(ECO)/mattagami_fbc.base.txt > $@.new
	cat $@.new
	@if grep -E '^(changed|added|removed) ' $@.new | grep -v -E '^[a-z]+ [0-9]+/[0-9]+ [MV][1-9] drawing:'; then \
	  echo "eco: a layer other than a routing layer or via changed"; exit 1; fi
	mv $@.new $@

# The project's checks on the ECO's top, with the released slice
ECO_CHECKS = check-floorplan-top check-cells-top check-clocks-top scan-shift-top check-base-top
ECO_CHECK_WORDS = CHECK_TOP=$(ECO) CHECK_TOP_DB=$(ECO)/finish.odb CHECK_TOP_ECO_MAP=$(ECO_MAP) \
  CHECK_BASE_CELLS_ONLY=1 CHECK_BUILD=$(ECO)/h_checks
.PHONY: eco-own-checks
eco-own-checks: $(ECO)/finish.odb $(ECO)/masks.txt
	@failed=; for target in $(ECO_CHECKS); do \
	  echo "== $$target (ECO)"; $(MAKE) --no-print-directory $(ECO_CHECK_WORDS) $$target || failed="$$failed $$target"; \
	done; if [ -n "$$failed" ]; then echo "ECO own checks: FAIL:$$failed"; exit 1; fi; echo "ECO own checks: PASS"

# Slack of the read-data ports before and after the change, at both corners
ECO_PORT_REPORTS = $(ECO)/port_slack.before.rpt $(ECO)/port_slack.after.rpt
eco-port-slack: $(ECO_PORT_REPORTS)
$(ECO)/port_slack.before.rpt: $(TOP_BUILD)/finish.odb flow/eco/port_slack.tcl
	TOP_BUILD=$(TOP_BUILD) TOP_FROM=$(TOP_BUILD)/finish.odb TOP_TREE=1 PORT_REPORT=$@ \
	  $(call run_stage,flow/eco/port_slack.tcl,$(ECO)/port_slack.before.log)
$(ECO)/port_slack.after.rpt: $(ECO)/finish.odb flow/eco/port_slack.tcl
	TOP_BUILD=$(ECO) TOP_FROM=$(ECO)/finish.odb TOP_TREE=1 PORT_REPORT=$@ \
	  $(call run_stage,flow/eco/port_slack.tcl,$(ECO)/port_slack.after.log)
.PHONY: eco-port-slack
