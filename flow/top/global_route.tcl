# Global routing

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

# Global routing, with capacity held back on the crowded lower layers
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $::env(TOP_BUILD)/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair timing on the global routes, then route the changes again. Slew and load were
# repaired at the tree: a second repair_design here also buffers against crosstalk,
# which took 31,000 buffers and overflowed the routes. Setup is repaired to 50 ps:
# without a margin the repair stopped at +6 ps here and the routed top kept +38.3 ps
# at sign-off (run t52), against +80 ps in the flow and +89 ps at sign-off with it (t55).
repair_timing -setup -setup_margin 50
repair_hold 2
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/global_route.odb
