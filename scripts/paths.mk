# Worst paths of the sign-off and flat timing reports

# Reports of the last make signoff by default. For a copy of a release run, set
# PATHS_SIGNOFF to its sign-off folder and PATHS_TITLE to the runs that it holds.
PATHS_SIGNOFF ?= build/signoff
PATHS_FLAT ?= $(TOP_BUILD)/flat_timing.func.rpt
PATHS_TITLE ?= the current build
PATHS_OUT = build/paths

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --signoff $(PATHS_SIGNOFF) --flat $(PATHS_FLAT) \
	  --out $(PATHS_OUT) --title "$(PATHS_TITLE)"
