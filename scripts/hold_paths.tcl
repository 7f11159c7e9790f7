# Hold paths of the routed top at one corner

proc stop {message} {
    puts "hold paths: FAIL, $message"
    exit 1
}

foreach name {HOLD_CORNER HOLD_DB HOLD_SPEF HOLD_REPORT TOP_FUNC_SDC TOP_SLOW_LIBS TOP_FAST_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(HOLD_CORNER)
if {$corner ni {slow fast}} {
    stop "HOLD_CORNER is '$corner', not slow or fast"
}
foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

# One corner a session, as sign-off times it
set libraries [expr {$corner eq "slow" ? $::env(TOP_SLOW_LIBS) : $::env(TOP_FAST_LIBS)}]
foreach library $libraries {
    read_liberty $library
}
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set block [ord::get_db_block]

# Rows of a path report: {time instance pin} for each pin row, section by section.
# A section ends at its arrival or required time.
proc report_rows {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    with_output_to_variable text {
        report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 2
    }
    set sections {}
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
            lappend rows [list $time $pin]
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((in|out)\)} $line -> time pin]} {
            lappend rows [list $time $pin]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time)$} $line]} {
            if {[llength $rows]} {
                lappend sections $rows
            }
            set rows {}
        } elseif {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+(input external delay|clock reconvergence pessimism)$} $line -> time what]} {
            lappend rows [list $time $what]
        }
    }
    if {[llength $sections] < 2} {
        stop "unparsed path report:\n$text"
    }
    return $sections
}

proc instance_of {pin} {
    set at [string last / $pin]
    expr {$at < 0 ? $pin : [string range $pin 0 [expr {$at - 1}]]}
}

# Wire length of the data path's nets, in um
proc path_wire {pins} {
    set block [ord::get_db_block]
    set length 0
    set nets {}
    foreach pin $pins {
        set object [get_pins -quiet [string map {\[ \\[ \] \\]} $pin]]
        if {$object eq ""} {
            set object [get_ports -quiet [string map {\[ \\[ \] \\]} $pin]]
        }
        if {$object eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
            continue
        }
        dict set nets [get_full_name $net] 1
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
            incr length [[$db_net getWire] getLength]
        }
    }
    ord::dbu_to_microns $length
}

# Terms of a hold path: the launch clock's early arrival at its reference or register,
# the capture clock's late arrival, and where the two clock paths part
proc hold_terms {path_end} {
    lassign [report_rows $path_end] arrival required
    set launch_clock {}
    set data {}
    set in_data 0
    foreach row $arrival {
        lassign $row time pin
        if {$pin eq "input external delay"} {
            set in_data 1
            continue
        }
        if {$in_data} {
            lappend data $row
        } else {
            lappend launch_clock $row
            if {[string match */CLK $pin] || [string match */clk $pin]} {
                set in_data 1
            }
        }
    }
    set capture_clock {}
    set crpr 0.0
    foreach row $required {
        lassign $row time pin
        if {$pin eq "clock reconvergence pessimism"} {
            continue
        }
        lappend capture_clock $row
        if {[string match */CLK $pin] || [string match */clk $pin]} {
            break
        }
    }
    set shared ""
    set shared_early 0.0
    set shared_late 0.0
    foreach launch $launch_clock capture $capture_clock {
        if {$launch eq "" || $capture eq "" || [lindex $launch 1] ne [lindex $capture 1]} {
            break
        }
        set shared [lindex $launch 1]
        set shared_early [lindex $launch 0]
        set shared_late [lindex $capture 0]
    }
    set leaf_of {apply {{rows} {
        foreach row $rows {
            if {[regexp {^(clock_leaf\d)} [lindex $row 1] -> leaf]} {
                return $leaf
            }
        }
        return "-"
    }}}
    set holds 0
    set pins {}
    foreach row $data {
        lappend pins [lindex $row 1]
        if {[string match hold* [lindex $row 1]]} {
            incr holds
        }
    }
    set reference [instance_of [lindex $launch_clock end 1]]
    set capture [instance_of [lindex $capture_clock end 1]]
    dict create slack [format %.1f [get_property $path_end slack]] \
        start [get_full_name [get_property $path_end startpoint]] \
        end [get_full_name [get_property $path_end endpoint]] \
        launch $reference launch_early [lindex $launch_clock end 0] \
        capture $capture capture_late [lindex $capture_clock end 0] \
        launch_leaf [{*}$leaf_of $launch_clock] capture_leaf [{*}$leaf_of $capture_clock] \
        shared [expr {$shared eq "" ? "-" : [instance_of $shared]}] \
        shared_early $shared_early shared_late $shared_late \
        hold_buffers $holds wire_um [format %.1f [path_wire $pins]]
}

proc worst_path {delay args} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

set report [open $::env(HOLD_REPORT) w]
puts $report "Hold paths of $::env(HOLD_DB) at the $corner corner, parasitics $::env(HOLD_SPEF)"
puts $report "(written by scripts/hold_paths.tcl; times in ps, the launch clock's early and the capture clock's late arrival)"
set groups {}
for {set stream 0} {$stream < 4} {incr stream} {
    dict set groups "pixel inputs, stream $stream" [list -from [get_ports "pix${stream}_tdata* pix${stream}_tvalid pix${stream}_tlast pix${stream}_tuser"]]
}
for {set stream 0} {$stream < 4} {incr stream} {
    dict set groups "frame control, stream $stream, into" [list -to [get_pins "u_frame_ctrl.stream\\\[$stream\\\].data_q*/D"]]
    dict set groups "frame control, stream $stream, out to the port" \
        [list -from [get_pins "u_frame_ctrl.stream\\\[$stream\\\].data_q*/CLK"] -to [get_pins "u_port$stream.out_data_r*/D"]]
}
dict for {group selection} $groups {
    set path_end [worst_path min {*}$selection]
    if {$path_end eq ""} {
        stop "no hold path for $group"
    }
    set terms [hold_terms $path_end]
    puts $report "\n$group"
    dict for {key value} $terms {
        puts $report [format "  %-14s %s" $key $value]
    }
    set gap [expr {[dict get $terms capture_late] - [dict get $terms launch_early]}]
    set shared_gap [expr {[dict get $terms shared_late] - [dict get $terms shared_early]}]
    puts $report [format "  %-14s %.1f, of which %.1f on the shared clock path and %.1f after the split" \
        clock_gap $gap $shared_gap [expr {$gap - $shared_gap}]]
    puts "hold paths: $group, slack [dict get $terms slack] ps"
}

# Setup of the pixel inputs and of the ready outputs, for the cost of a move
puts $report "\nsetup slack"
for {set stream 0} {$stream < 4} {incr stream} {
    foreach {label selection} [list "pixel inputs, stream $stream" [list -from [get_ports "pix${stream}_tdata* pix${stream}_tvalid pix${stream}_tlast pix${stream}_tuser"]] \
            "pix${stream}_tready" [list -to [get_ports pix${stream}_tready]]] {
        set path_end [worst_path max {*}$selection]
        if {$path_end eq ""} {
            stop "no setup path for $label"
        }
        puts $report [format "  %-28s %.1f" $label [get_property $path_end slack]]
    }
}
close $report
puts "hold paths: report in $::env(HOLD_REPORT)"
