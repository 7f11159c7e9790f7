# Clock tree helpers

# Name an instance pin as the timer does
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the registers in the fan-in of an instance, through logic
proc register_fanin {inst} {
    set found {}
    set seen {}
    set queue [input_pins $inst]
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[string match SDFH* [[$cell getMaster] getName]]} {
                dict set found [$cell getName] $cell
            } elseif {![[$cell getMaster] isBlock]} {
                lappend queue {*}[input_pins $cell]
            }
        }
    }
    dict values $found
}

# Average the late clock arrival at the clock pins of some registers
proc mean_arrival {registers} {
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $registers])}
}

# List the outputs of the buffers on clock nets
proc clock_buffer_outputs {} {
    # Walk the tree from the clock port through buffers alone, so that no branch behind a clock
    # gate is offered: an SRAM hung there would be clocked only while that gate is open.
    set block [ord::get_db_block]
    set outputs {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs $output
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $outputs
}

# Connect a clock pin to the tree net whose arrival at the pin lands nearest the target
# Candidates are ranked by their own arrival and their distance, 1 um of wire taken as 0.5 ps;
# the best 24 are then tried on estimated wires. The arrival is read at the measured pin,
# the clock pin itself unless a buffer lies between them.
proc hang_on_tree {clock_pin target drivers {measured ""}} {
    if {$measured eq ""} {
        set measured $clock_pin
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach driver $drivers {
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1e3}]
        set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
        lappend ranked [list [expr {abs($arrival + 0.5 * $distance - $target)}] $driver]
    }
    set best ""
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 23] {
        set driver [lindex $entry 1]
        # The pin's wire slows the net's other loads too
        set others {}
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend others [get_pins [pin_name $iterm]]
            }
        }
        # What the worst of them loses counts as much as the pin's own error
        set before [lmap pin $others { get_property $pin arrival_max_rise }]
        $clock_pin connect [$driver getNet]
        estimate_parasitics -placement
        set error [expr {abs([get_property [get_pins [pin_name $measured]] arrival_max_rise] - $target)}]
        set lost 0.0
        foreach pin $others arrival $before {
            set lost [expr {max($lost, [get_property $pin arrival_max_rise] - $arrival)}]
        }
        set error [expr {$error + $lost}]
        $clock_pin disconnect
        if {$error < $best_error} {
            set best_error $error
            set best $driver
        }
    }
    $clock_pin connect [$best getNet]

    # Pad the pin with buffers where every net is still early, one at a time while each
    # brings the arrival nearer the target; one that does not is taken out again
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [[$clock_pin getInst] getName]]
    estimate_parasitics -placement
    for {set pads 0} {$pads < 4} {incr pads} {
        set error [expr {$target - [get_property [get_pins [pin_name $measured]] arrival_max_rise]}]
        if {$error < 5.0} {
            break
        }
        set feed [$clock_pin getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $clock_pin] \
            -buffer_name ${name}_clock_pad -net_name ${name}_clock_padded
        estimate_parasitics -placement
        set after [expr {abs($target - [get_property [get_pins [pin_name $measured]] arrival_max_rise])}]
        if {$after >= $error} {
            set pad_net [$clock_pin getNet]
            set pad [net_driver $pad_net]
            $clock_pin disconnect
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_net
            $clock_pin connect $feed
            estimate_parasitics -placement
            break
        }
    }
}

# The instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: net [$net getName] has no driver"
}

# Give a macro's clock pin a buffer of its own, placed beside the pin, and return the buffer's input
# An SRAM's clock pin loads 25 fF, forty registers' worth, so on a shared net it would slow the others.
proc own_clock_buffer {clock_pin master} {
    set block [ord::get_db_block]
    set inst [$clock_pin getInst]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    return [$buffer findITerm A]
}

# Hang each macro's clock pin, through a buffer of its own, on the ungated tree where no register
# shares the net, the given lead ahead of the registers that drive the macro
proc hang_macros {clock_pins lead} {
    foreach clock_pin $clock_pins {
        set macro [$clock_pin getInst]
        set registers [register_fanin $macro]
        set mean [mean_arrival $registers]
        set buffer_input [own_clock_buffer $clock_pin BUFx8_ASAP7_75t_L]
        hang_on_tree $buffer_input [expr {$mean - $lead}] [branch_points] $clock_pin
        estimate_parasitics -placement
        puts [format "clock: %s clocked at %.1f ps, its %d registers at %.1f ps" [$macro getName] \
            [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise] [llength $registers] $mean]
    }
}

# Write the late clock latency of the registers and SRAMs, rising edge
# Spare flops are left out, since their clock pins are tied low
proc report_sink_latency {file} {
    set lines {}
    foreach {kind pattern pin} {registers SDFH* CLK SRAMs fakeram* clk} {
        set values {}
        foreach sink [get_pins -of_objects [get_cells -filter "ref_name =~ $pattern"] -filter "name == $pin"] {
            if {[string match spare_* [get_full_name $sink]]} continue
            lappend values [get_property $sink arrival_max_rise]
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-9s %6d pins  latency %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
            $kind [llength $values] [lindex $values 0] [lindex $values end] $mean \
            [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    set output [open $file w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]
}

# Outputs of the ungated tree whose nets drive only buffers and clock gates
# A pin hung there slows no register's clock by its load.
proc branch_points {} {
    set points {}
    foreach output [clock_buffer_outputs] {
        set inner 1
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set inner 0
            }
        }
        if {$inner} {
            lappend points $output
        }
    }
    return $points
}
