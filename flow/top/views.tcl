# Top hand-off views, one a session

set view $::env(VIEW)
set build $::env(TOP_BUILD)

# Write the abstract for the chip's floorplan
if {$view eq "lef"} {
    read_db $build/finish.odb
    write_abstract_lef -bloat_occupied_layers $build/mattagami_fbc.lef
    exit
}

# Read a timing model's one corner, or both for a mode's constraints, the slices by their own views
set corners [expr {$view in {func shift} ? {slow fast} : $view}]
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(TOP_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $build/finish.odb
read_spef $build/final.spef

# Time the routed top on its extracted wires, the port budgets chosen on them
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write a mode's constraints as the timer holds them
if {$view in {func shift}} {
    write_sdc $build/mattagami_fbc.$view.sdc
    exit
}

# Write the timing model, from the constraints without driving cells
write_timing_model -corner $view -cell_name mattagami_fbc -library_name mattagami_fbc_$view \
    $build/mattagami_fbc_$view.lib
