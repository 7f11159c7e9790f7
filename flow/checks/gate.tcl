# Figures that CI holds the final layout to

# Count the endpoints that no constraint reaches
proc count_unconstrained {} {
    set text ""
    sta::with_output_to_variable text {
        check_setup -unconstrained_endpoints -verbose
    }
    if {[regexp {(\d+) unconstrained endpoints?} $text -> count]} {
        return $count
    }

    # Stop on any other text, which could hide a count that the pattern missed
    if {[string trim $text] ne ""} {
        error "gate: check_setup gave no count of unconstrained endpoints: [lindex [split [string trim $text] \n] 0]"
    }
    return 0
}

# Count macros off the grid, outside the die, overlapping or turned
proc count_illegal_macros {{fixed_orients {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        set orient [$inst getOrient]
        set legal [expr {$orient in {R0 MY MX R180}}]
        if {[dict exists $fixed_orients $name] && [dict get $fixed_orients $name] ne $orient} {
            set legal 0
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            set legal 0
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            set legal 0
        }
        foreach other $boxes {
            lassign $other lx ly ux uy
            if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
                set legal 0
            }
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {!$legal} {
            puts "illegal macro $name ($orient)"
            incr count
        }
    }
    return $count
}

# Count supply pins of instances that are on no net
proc count_open_supplies {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# Count signal nets with two or more pins and no wires
proc count_unrouted {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Count the router's markers in its report
# A clean check leaves the report empty, so a missing report, or a line that is not part of
# a marker, stops the stage rather than passing as no markers.
proc count_router_markers {report} {
    if {![file isfile $report] || ![file readable $report]} {
        error "gate: router check $report is missing or unreadable"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {$line ne "" && ![regexp {^(srcs:|bbox = )} $line]} {
            close $file
            error "gate: unknown line in router check $report: $line"
        }
    }
    close $file
    return $count
}

# Append the gate figures to a stage report
proc report_gate {report drc_report {fixed_orients {}}} {
    set lines {}
    lappend lines "unconstrained endpoints: [count_unconstrained]"
    lappend lines "illegal macros: [count_illegal_macros $fixed_orients]"
    lappend lines "unconnected supply pins: [count_open_supplies]"
    lappend lines "unrouted nets: [count_unrouted]"
    lappend lines "router violations: [count_router_markers $drc_report]"
    set file [open $report a]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
