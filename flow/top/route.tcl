# Detailed routing

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

detailed_route -output_drc $::env(TOP_BUILD)/route.drc.rpt -droute_end_iter 64

# Repair on extracted wires, hold only where it misses
repair_routed 0 3 1
report_stage route
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/route.odb
