# Hold buffers of the routed top by the paths that they serve

foreach name {HOLD_DB HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_groups: $name is not set"
    }
}
if {![file exists $::env(HOLD_DB)]} {
    error "hold_groups: $::env(HOLD_DB) is missing"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] || [string match HB*_ASAP7_75t_* [[$inst getMaster] getName]]}
}

# A cell that ends a walk: a register, latch, clock gate or macro
proc stops_walk {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [$master getName]]}
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Pins and ports fed by a cell's outputs, through logic, as {kind name pin}
proc fed_by {inst} {
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]] || $depth > 24} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[stops_walk $load]} {
                lappend found [list cell [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]]
                continue
            }
            foreach next [$load getITerms] {
                if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                    lappend queue [list [$next getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Ports that feed a cell's inputs, through logic
proc fed_from {inst} {
    set found {}
    set seen {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]] || $depth > 24 || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[stops_walk $driver]} {
                continue
            }
            foreach next [$driver getITerms] {
                if {[$next isInputSignal] && [$next getNet] ne "NULL"} {
                    lappend queue [list [$next getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Group of a hold buffer, the first that fits: scan links (it feeds only scan inputs or
# scan_out ports), pixel inputs of a stream (a pixN_* port feeds it), the frame control,
# the burst-buffer SRAMs, the slices (it feeds one), the AXI or AHB inputs (such a port
# feeds it), or else the unit of the first register that it feeds
proc group_of {inst} {
    set loads [fed_by $inst]
    if {![llength $loads]} {
        return "unloaded"
    }
    set scan 1
    foreach load $loads {
        lassign $load kind name pin
        if {!(($kind eq "cell" && $pin eq "SI") || ($kind eq "port" && [string match scan_out* $name]))} {
            set scan 0
        }
    }
    if {$scan} {
        return "scan links"
    }
    set ports [fed_from $inst]
    foreach port $ports {
        if {[regexp {^pix(\d)_} $port -> stream]} {
            return "pixel inputs, stream $stream"
        }
    }
    foreach load $loads {
        lassign $load kind name pin master
        if {$kind eq "cell" && [string match u_frame_ctrl.* $name]} {
            return "into the frame control"
        }
    }
    foreach load $loads {
        lassign $load kind name pin master
        if {$kind eq "cell" && [string match fakeram* $master]} {
            return "burst-buffer SRAM inputs"
        }
    }
    foreach load $loads {
        lassign $load kind name pin master
        if {$kind eq "cell" && $master eq "fbc_slice"} {
            return "slice inputs"
        }
    }
    foreach port $ports {
        if {[string match m_axi_* $port]} {
            return "AXI inputs"
        }
        if {[string match ahb_* $port] || $port eq "hresetn"} {
            return "AHB inputs"
        }
    }
    foreach load $loads {
        lassign $load kind name
        if {$kind eq "cell" && [regexp {^([^.]+)\.} $name -> unit]} {
            return "other, into $unit"
        }
    }
    return "other"
}

set counts {}
set areas {}
set cell_area 0.0
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {![hold_buffer $inst]} {
        continue
    }
    set group [group_of $inst]
    dict incr counts $group
    dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + [area_of $inst]}]
    incr total
    set total_area [expr {$total_area + [area_of $inst]}]
}
if {!$total} {
    error "hold_groups: no hold buffers in $::env(HOLD_DB)"
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold buffers of $::env(HOLD_DB) by the paths that they serve"
puts $report "(written by scripts/hold_groups.tcl; share is of the top level's cell area, [format %.1f $cell_area] um2, counted as check_cells.tcl counts it)"
puts $report [format "%-34s %7s %10s %8s" group buffers "area um2" "share %"]
foreach group [lsort [dict keys $counts]] {
    set area [dict get $areas $group]
    puts $report [format "%-34s %7d %10.1f %8.2f" $group [dict get $counts $group] $area [expr {100.0 * $area / $cell_area}]]
}
puts $report [format "%-34s %7d %10.1f %8.2f" "all" $total $total_area [expr {100.0 * $total_area / $cell_area}]]
close $report
puts "hold_groups: $total hold buffers of [format %.1f $total_area] um2 in [dict size $counts] groups, table in $::env(HOLD_REPORT)"
