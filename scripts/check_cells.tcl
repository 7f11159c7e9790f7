# Cell mix and utilization

set check check_cells
source scripts/check_common.tcl
set limits {slvt 32.0 hold 7.0 utilization 66.0 tolerance 3.0}

# Masters that are not counted as cells: fill, decap, taps and macros
proc counted {master} {
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Repair names its hold buffers hold*, and the flow lets only the HB delay cells serve hold
proc hold_buffer {name master_name} {
    expr {[string match hold* $name] || [string match HB*_ASAP7_75t_* $master_name]}
}

proc empty_counts {} {
    dict create cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0 taps_area 0.0 macros_area 0.0
}

proc add_instance {counts_name name master} {
    upvar $counts_name counts
    set area [master_area $master]
    if {[$master isBlock]} {
        dict set counts macros_area [expr {[dict get $counts macros_area] + $area}]
        return
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict set counts taps_area [expr {[dict get $counts taps_area] + $area}]
        return
    }
    if {![counted $master]} {
        return
    }
    set master_name [$master getName]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL $master_name]} {
        dict incr counts slvt
    }
    if {[hold_buffer $name $master_name]} {
        dict incr counts hold
        dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
}

# Count a level from its database
proc count_block {block} {
    set counts [empty_counts]
    foreach inst [$block getInsts] {
        add_instance counts [$inst getName] [$inst getMaster]
    }
    return $counts
}

# Count a level from its netlist, with the masters of the loaded database
proc count_netlist {path} {
    set counts [empty_counts]
    set db [ord::get_db]
    set unknown {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} continue
        if {$cell eq "module"} continue
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            # The slice's SRAMs have no view in the top's database, and count as macros
            if {![string match fakeram* $cell]} {
                dict incr unknown $cell
            }
            continue
        }
        add_instance counts $name $master
    }
    close $channel
    if {[dict size $unknown]} {
        error "check_cells: $path names masters with no view: [dict keys $unknown]"
    }
    if {[dict get $counts cells] == 0} {
        error "check_cells: no cells parsed from $path"
    }
    return $counts
}

proc share {part whole} {
    expr {100.0 * $part / $whole}
}

proc report_level {label counts} {
    set cells [dict get $counts cells]
    set area [dict get $counts area]
    if {$cells == 0 || $area <= 0.0} {
        error "check_cells: $label has no cells"
    }
    puts [format "cells: %s has %d cells, %d SLVT, %.1f um2 of cell area, %d hold buffers of %.1f um2" \
        $label $cells [dict get $counts slvt] $area [dict get $counts hold] [dict get $counts hold_area]]
    set slvt [share [dict get $counts slvt] $cells]
    result [expr {$slvt <= [dict get $::limits slvt]}] "SLVT share, $label" \
        [format "%.2f %% of %d cells (limit %.0f %%)" $slvt $cells [dict get $::limits slvt]]
    set hold [share [dict get $counts hold_area] $area]
    result [expr {$hold < [dict get $::limits hold]}] "hold buffer share of cell area, $label" \
        [format "%.2f %% (limit under %.0f %%)" $hold [dict get $::limits hold]]
    expect_hold_buffers $label $counts
}

# A level whose flow repaired hold must show hold buffers. None found means that the
# repair named or built them otherwise, and the share above counted nothing.
proc expect_hold_buffers {label counts} {
    if {$::hold_repair} {
        set found [dict get $counts hold]
        result [expr {$found > 0}] "hold buffers found, $label" \
            "$found by the name hold* or a master HB* (the level had hold repair)"
    }
}

proc add_counts {total counts times} {
    foreach key [dict keys $total] {
        dict set total $key [expr {[dict get $total $key] + $times * [dict get $counts $key]}]
    }
    return $total
}

# Open the level's final database
set level [required CHECK_LEVEL]
set hold_repair [required CHECK_HOLD_REPAIR]
if {$hold_repair ni {yes no}} {
    error "check_cells: CHECK_HOLD_REPAIR must be yes or no, not $hold_repair"
}
set hold_repair [expr {$hold_repair eq "yes"}]
set database [input_file [required CHECK_DB]]
puts "cells: reading $database"
read_db $database
set block [ord::get_db_block]
set counts [count_block $block]

if {$level eq "slice"} {
    report_level "slice [$block getName]" $counts

    # Utilization of the slice core by cells, taps and SRAMs
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    if {$core_area <= 0.0} {
        error "check_cells: $database has no core area"
    }
    set used [expr {[dict get $counts area] + [dict get $counts taps_area] + [dict get $counts macros_area]}]
    set utilization [share $used $core_area]
    puts [format "cells: core %.1f um2, cells %.1f, taps %.1f, SRAMs %.1f um2" $core_area \
        [dict get $counts area] [dict get $counts taps_area] [dict get $counts macros_area]]
    set target [dict get $limits utilization]
    set tolerance [dict get $limits tolerance]
    result [expr {abs($utilization - $target) <= $tolerance}] "slice utilization" \
        [format "%.1f %% (target %.0f %%, within %.0f points)" $utilization $target $tolerance]
} elseif {$level eq "top"} {
    report_level "top level [$block getName]" $counts

    # Count each slice instance with the cells of the slice's netlist
    set slice_netlist [input_file [required SLICE_NETLIST]]
    set slice_master [required SLICE_MASTER]
    set instances 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $slice_master} {
            incr instances
        }
    }
    if {$instances == 0} {
        error "check_cells: $database holds no instance of $slice_master"
    }
    puts "cells: reading $slice_netlist for $instances instances of $slice_master"
    set slice_counts [count_netlist $slice_netlist]
    expect_hold_buffers "slice netlist $slice_netlist" $slice_counts
    report_level "all levels ($instances slices counted)" [add_counts $counts $slice_counts $instances]
} else {
    error "check_cells: CHECK_LEVEL must be slice or top, not $level"
}

if {$failures} {
    puts "check_cells: $failures item(s) failed"
    exit 1
}
puts "check_cells: all items passed"
