# Slice global route

source flow/common/setup.tcl
open_clocked_stage 10_post_tree

# Route with a sixth of each layer kept for the detailed router, late nets first
# The stock quarter sent the SRAM write data on detours of three to twelve times their span.
set_global_routing_layer_adjustment M2-M6 0.15
global_route -critical_nets_percentage 20 -congestion_report_file $design_dir/11_global_route.congestion.rpt

# Repair on routed wires, with area priced low against the period, then route the moved cells again
estimate_parasitics -global_routing
set_opt_config -area_per_period 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8

# Legalize and route again
detailed_placement
check_placement
global_route -congestion_report_file $design_dir/11_global_route.congestion.rpt

save_stage 11_global_route global_routing
