# Detailed routing

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

detailed_route -output_drc $::env(TOP_BUILD)/route.drc.rpt -droute_end_iter 64

# Repair on extracted wires, setup to 60 ps and hold only where it misses. With the spares
# in place, one burst buffer's SRAM address came out of routing at +26.6 ps (run t59), and
# at +60.4 ps with this margin (t61), against +80.3 ps in release 1.3 without it.
repair_routed 60 3 1
report_stage route
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/route.odb
