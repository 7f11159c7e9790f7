# Worst paths and power split of the sign-off reports

# Reports of the last make signoff by default. For a copy of a release run, set
# PATHS_SIGNOFF to its sign-off folder and PATHS_TITLE to the runs that it holds.
PATHS_SIGNOFF ?= build/signoff
PATHS_FLAT ?= $(TOP_BUILD)/flat_timing.func.rpt
PATHS_TITLE ?= the current build
PATHS_OUT ?= build/paths

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --signoff $(PATHS_SIGNOFF) --flat $(PATHS_FLAT) \
	  --out $(PATHS_OUT) --title "$(PATHS_TITLE)"

# Top-level power by clock network, sequential and combinational cells, and macros,
# in the same sign-off folder
POWER_SPLIT_OUT = $(PATHS_OUT)/power_split.txt

.PHONY: power-split
power-split:
	python3 scripts/power_split.py --signoff $(PATHS_SIGNOFF)/mattagami_fbc --slice $(PATHS_SIGNOFF)/fbc_slice \
	  --limits signoff/mattagami_fbc.limits.toml --out $(POWER_SPLIT_OUT) --title "$(PATHS_TITLE)"

# Hold buffers of the routed top by the paths that they serve
.PHONY: hold-groups
hold-groups: $(TOP_BUILD)/finish.odb
	@mkdir -p $(PATHS_OUT)
	HOLD_DB=$(TOP_BUILD)/finish.odb HOLD_REPORT=$(PATHS_OUT)/hold_groups.txt \
	  $(PNR) -log $(PATHS_OUT)/hold_groups.log scripts/hold_groups.tcl

# Worst hold paths of the pixel inputs and the frame control, one corner a session, on
# sign-off's extraction
.PHONY: hold-paths
hold-paths: $(TOP_BUILD)/finish.odb
	@mkdir -p $(PATHS_OUT)
	@status=0; for corner in slow fast; do \
	  spef=$(PATHS_SIGNOFF)/mattagami_fbc/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  HOLD_CORNER=$$corner HOLD_DB=$(TOP_BUILD)/finish.odb HOLD_SPEF=$$spef HOLD_REPORT=$(PATHS_OUT)/hold_paths.$$corner.txt \
	    $(PNR) -log $(PATHS_OUT)/hold_paths.$$corner.log scripts/hold_paths.tcl || status=1; \
	done; exit $$status
