# Stage set-up

set_thread_count $::env(THREADS)
set design_dir $::env(DESIGN_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
source flow/common/spares.tcl

# Read the corners, SRAMs with their one view in each
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}

# Read the kit's physical views
proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Set wire values, with clock wires estimated on M5
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Read the mission-mode constraints, with the LVT delay cells kept for hold repair
proc read_constraints {} {
    read_sdc $::env(DESIGN_SDC)
    set_wire_values
    set_dont_use [get_lib_cells $::env(DONT_USE)]
    reserve_hold_cells
}

# List the input pins of an instance
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Route M2 to M6, clocks from M4
proc set_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Open the database of an earlier stage
proc open_stage {name} {
    read_db $::design_dir/$name.odb
    read_constraints
    set_layers
}

# Open a stage behind the clock tree, its port budgets counted from the registers' mean arrival
proc open_clocked_stage {name} {
    set ::clock_tree_built 1
    open_stage $name
    set_propagated_clock [all_clocks]
}

# Report a stage and save its database, timed with wires estimated from placement or routes
proc save_stage {name {wires none}} {
    if {$wires ne "none"} {
        estimate_parasitics -$wires
    }
    # Hold every stage from the spares' own on to the spares as that stage left them
    if {$name ni {1_floorplan 2_power 3_pins 4_scan_swap 5_global_place}} {
        keep_spares $::design_dir/spares.txt
    }
    set report $::design_dir/$name.rpt
    report_stage $report
    write_db $::design_dir/$name.odb
}

# Count cells by threshold voltage and by kind
proc cell_counts {} {
    set counts [dict create cells 0 slvt 0 hold 0 hold_area 0.0 area 0.0 decap_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match DECAP* [$master getName]]} {
            dict set counts decap_area [expr {[dict get $counts decap_area] + [$master getWidth] * [$master getHeight] / 1e6}]
        }
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr counts slvt
        }
        if {[string match hold* [$inst getName]]} {
            dict incr counts hold
            dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
        }
    }
    return $counts
}

# Write the figures that the run record takes
proc report_stage {report} {
    set counts [cell_counts]
    set cells [dict get $counts cells]
    set area [dict get $counts area]
    set lines {}
    foreach corner $::corners {
        lappend lines "setup WNS $corner: [format %.1f [worst_slack -max -corner $corner]] ps"
        lappend lines "setup TNS $corner: [format %.1f [total_negative_slack -max -corner $corner]] ps"
        lappend lines "hold WNS $corner: [format %.1f [worst_slack -min -corner $corner]] ps"
        lappend lines "hold TNS $corner: [format %.1f [total_negative_slack -min -corner $corner]] ps"
    }
    lappend lines "cells: $cells, SLVT [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, $cells)}]] %"
    lappend lines "cell area: [format %.1f $area] um2, hold buffers [format %.2f [expr {100.0 * [dict get $counts hold_area] / max(1e-9, $area)}]] %"
    lappend lines "decap area: [format %.1f [dict get $counts decap_area]] um2"
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    lappend lines "core: [format %.2f [expr {[$core dx] / 1e3}]] x [format %.2f [expr {[$core dy] / 1e3}]] um"
    lappend lines "utilization: [format %.1f [expr {100.0 * ($area + [macro_area]) / $core_area}]] %"
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

# Area of the macros
proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return $area
}
