# Slice hand-off views, one a session

set view $::env(VIEW)
if {$view ni {lef func shift}} {
    set ::env(CORNERS) $view
}
source flow/common/setup.tcl
read_db $design_dir/final.odb

# Write the abstract for the top's floorplan
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $design_dir/fbc_slice.lef
    exit
}

# Write a mode's constraints as the timer holds them, the port budgets chosen on extracted wires
if {$view in {func shift}} {
    read_spef $design_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $design_dir/fbc_slice.$view.sdc
    exit
}

# Time the routed slice at this corner alone, against the constraints without driving cells
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_wire_values
set_propagated_clock [all_clocks]
read_spef $design_dir/final.spef

# Report the clock latency at this corner
source flow/common/clock.tcl
report_sink_latency $design_dir/fbc_slice_$view.clock.rpt

# Write the timing model
write_timing_model -corner $view -cell_name fbc_slice -library_name fbc_slice_$view $design_dir/fbc_slice_$view.lib
