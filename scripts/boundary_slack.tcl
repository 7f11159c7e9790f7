# Slack at the slices' edges

# Read the worst slack at a pin in one scene, over the clock edges, or none where no path passes
proc pin_slack {pin scene side} {
    with_output_to_variable text {
        report_slack -scene $scene $pin
    }
    set worst none
    foreach line [split [string trim $text] \n] {
        if {![regexp {^\(\S+ [v^]\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> rise_min rise_max fall_min fall_max]} {
            error "boundary: unparsed slack line at [get_full_name $pin]: $line"
        }
        set values [expr {$side eq "min" ? [list $rise_min $fall_min] : [list $rise_max $fall_max]}]
        foreach value $values {
            if {![string is double -strict $value]} {
                error "boundary: no slack figure at [get_full_name $pin]: $line"
            }
            if {$worst eq "none" || $value < $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Find the leaf pins whose slack stands for a slice pin. That is an input of a timing view itself, or
# the cells that the input feeds inside a flat slice. For an output, it is the spine cells it drives.
proc boundary_loads {pin} {
    if {[get_property $pin direction] eq "output"} {
        set net [get_nets -of_objects $pin]
    } elseif {[get_property $pin is_hierarchical]} {
        set net [get_nets [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    } else {
        return $pin
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]
    if {![llength $loads]} {
        error "boundary: no cell loads [get_full_name $pin]"
    }
    return $loads
}

# Write the setup slack of one scene and the hold slack of another at the functional pins of the slices
proc write_boundary_table {file slices setup_scene hold_scene} {
    set channel [open $file w]
    puts $channel "# pin direction setup_$setup_scene hold_$hold_scene"
    set count 0
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            set port [string range [get_full_name $pin] [string length $slice/] end]
            if {[regexp {^(core_clk|scan_|test_mode)} $port]} continue
            set setup none
            set hold none
            foreach load [boundary_loads $pin] {
                foreach {name scene side} [list setup $setup_scene max hold $hold_scene min] {
                    set value [pin_slack $load $scene $side]
                    if {$value ne "none" && ([set $name] eq "none" || $value < [set $name])} {
                        set $name $value
                    }
                }
            }
            puts $channel "[get_full_name $pin] [get_property $pin direction] $setup $hold"
            incr count
        }
    }
    close $channel
    puts "boundary: $count slice pins written to $file"
    return $count
}
