# Slice detailed route

source flow/common/setup.tcl
open_clocked_stage 11_global_route

# Route the guides again, then in detail
set_global_routing_layer_adjustment M2-M6 0.15
global_route -critical_nets_percentage 20
detailed_route -output_drc $design_dir/12_detail_route.drc.rpt -verbose 0

# Repair antennas where the rules find any, and route the repairs
check_antennas -report_file $design_dir/12_detail_route.antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $design_dir/12_detail_route.drc.rpt -verbose 0
    check_antennas -report_file $design_dir/12_detail_route.antenna.rpt
}

# Repair setup and hold on extracted wires
repair_routed 5 12
check_routed_nets

save_stage 12_detail_route
