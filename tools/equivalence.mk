# Equivalence of the final netlists with the RTL

EQUIV_DIR = build/h_equiv
EQUIV_WALL_S ?= 1800
EQUIV_SLICE_NETLIST ?= build/fbc_slice/final.v
EQUIV_TOP_NETLIST ?= build/mattagami_fbc/final.v

# Cell functions are the same at every corner, so the typical views serve
EQUIV_SLICE_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)
EQUIV_TOP_LIBS = $(call cell_libs,TT) $(TOP_MACRO_LIBS)

# RTL file list of a design description
equiv_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# One check: name, top module, design description, netlist, libraries, options of the reference.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ and reads its inputs from in/ below it. The scan outputs are taken off
# both sides, since the RTL ties them low and the layout stitches the chains onto them.
define equiv_check
	@test -f $(4) || { echo "equiv-$(1): FAIL, no netlist $(4)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$(1)
	@set -e; \
	work=$$(realpath $(EQUIV_DIR)/$(1)); \
	rm -rf $$work/in; mkdir -p $$work/in; rm -f $$work/report.json $$work/eqcheck.log $$work/run.log; \
	echo "equiv-$(1): writing the reference of $(2) from $(3)"; \
	gatesyn ref --top $(2) --threads $(THREADS) $(addprefix --lib ,$(5)) $(6) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(call equiv_design_files,$(3)) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "equiv-$(1): FAIL, no reference"; exit 1; }; \
	grep -v -E '^(wire|module|memory|file|box) ' $$work/in/ref.findings | sed 's/^/equiv-$(1): finding: /' || true; \
	echo "equiv-$(1): copying $(4) without scan_out"; \
	python3 tools/equivalence/remove_ports.py $(4) $$work/in/net.v --top $(2) --port scan_out; \
	libraries=$$(printf "'%s', " $(5)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  tools/equivalence/$(1).yaml > $$work/job.yaml; \
	echo "equiv-$(1): running eqcheck in $$work"; \
	cd $$work; \
	start=$$(date +%s); \
	status=0; \
	eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h -o -E 'Verdict: .*' run.log | cut -c1-600 | sed 's/^/equiv-$(1): /' || true; \
	python3 -c 'import json; why = json.load(open("report.json")).get("why"); why and print("equiv-$(1): why:", why)' 2>/dev/null || true; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "equiv-$(1): PASS in $$seconds s"; \
	else echo "equiv-$(1): FAIL, eqcheck exit $$status after $$seconds s (only 0 passes, see $$work/run.log)"; exit 1; fi
endef

# Slice, with its SRAMs compared at their pins
equiv-slice:
	$(call equiv_check,slice,fbc_slice,designs/fbc_slice.json,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_LIBS),)

# Top, with the hardened slice and the SRAMs as black boxes on both sides
equiv-top:
	$(call equiv_check,top,mattagami_fbc,designs/mattagami_fbc.json,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_LIBS),--blackbox fbc_slice)

.PHONY: equiv-slice equiv-top

