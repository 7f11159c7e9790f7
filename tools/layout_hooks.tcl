# Place-and-route steps that use laypnr's own commands

# Keep the LVT delay cells for hold repair alone
proc reserve_hold_cells {} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    set_hold_only [get_lib_cells HB*xp67_ASAP7_75t_L]
}

# Repair setup and hold on extracted wires, routing each round again. With missed_only
# set, hold repair pads only the ends under the margin (see repair_hold).
proc repair_routed {setup_margin hold_margin {missed_only 0}} {
    set_extraction_rules_file $::env(RC_RULES)
    set hold_args [expr {$missed_only ? [list -hold_missed_only] : [list]}]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RC_RULES)] -hold_args $hold_args
}

# Repair hold at the ends under the margin alone. By default the repair also pads ends
# that meet the margin narrowly, at every call.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Check that every routed net is whole
proc check_routed_nets {} {
    check_wiring
}

# Keep nets on a range of layers, and optionally to matched lengths
proc steer_nets {nets layers {match_um ""}} {
    if {$match_um eq ""} {
        set_net_routing -layers $layers [get_nets $nets]
    } else {
        set_net_routing -layers $layers -match_length $match_um [get_nets $nets]
    }
}

# Build clock trees on the given nets with limits on skew and on slew at the registers
proc build_clock_trees {nets buffers max_skew max_slew cluster_size} {
    clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
        -sink_clustering_size $cluster_size
}

# Repair load and slew, buffering nets of ports under case analysis too
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}
