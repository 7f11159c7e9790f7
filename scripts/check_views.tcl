# Hand-off view read-back

set check check_views
source scripts/check_common.tcl

# Read the port declarations at the head of a written netlist
proc netlist_buses {file module} {
    set channel [open $file]
    set buses {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp "^module $module \\(" $line]
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $line \
                -> direction msb lsb name]} {
            lappend buses [list $name $direction $msb $lsb]
        } elseif {[llength $buses] && [string trim $line] ne ""} {
            break
        }
    }
    close $channel
    if {![llength $buses]} {
        error "check_views: no port declarations of $module in $file"
    }
    return $buses
}

# Expand the declarations into port bits, each with its direction
proc port_bits {buses} {
    set bits {}
    foreach bus $buses {
        lassign $bus name direction msb lsb
        if {$msb eq ""} {
            dict set bits $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
            dict set bits "$name\[$index\]" $direction
        }
    }
    return $bits
}

# Name a few of a list, and count the rest
proc some {names} {
    if {![llength $names]} {
        return none
    }
    set shown [join [lrange $names 0 4] {, }]
    if {[llength $names] > 5} {
        append shown " and [expr {[llength $names] - 5}] more"
    }
    return $shown
}

# Judge whether two sets of names are equal
proc compare_names {item label_a names_a label_b names_b} {
    set missing [lmap name $names_a { if {$name in $names_b} continue; set name }]
    set extra [lmap name $names_b { if {$name in $names_a} continue; set name }]
    result [expr {![llength $missing] && ![llength $extra]}] $item \
        "[llength $names_b] $label_b for [llength $names_a] $label_a, missing [some $missing], extra [some $extra]"
}

# Check a LEF abstract against the netlist, and place it in an empty floorplan
proc check_lef {file cell bits} {
    read_lef [input_file [required TECH_LEF]]
    if {[catch {read_lef $file} message]} {
        result 0 "LEF loads" $message
        return
    }
    set db [ord::get_db]
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        result 0 "LEF loads" "no macro $cell in $file"
        return
    }
    result [$master isBlock] "LEF loads" "macro $cell of class [$master getType], [format %.3f [ord::dbu_to_microns [$master getWidth]]] x [format %.3f [ord::dbu_to_microns [$master getHeight]]] um"

    # Sort the pins into signals and supplies
    set signals {}
    set supplies {POWER {} GROUND {}}
    set bare {}
    set directions {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {!$shapes} {
            lappend bare $name
        }
        set kind [$mterm getSigType]
        if {$kind in {POWER GROUND}} {
            dict lappend supplies $kind $name
            continue
        }
        lappend signals $name
        if {[dict exists $bits $name] && [string tolower [$mterm getIoType]] ne [dict get $bits $name]} {
            lappend directions $name
        }
    }
    compare_names "LEF pins" "netlist ports" [dict keys $bits] "signal pins" $signals
    result [expr {![llength $directions]}] "LEF pin directions" "against the netlist, differing [some $directions]"
    result [expr {![llength $bare]}] "LEF pin shapes" "pins without a shape: [some $bare]"
    foreach kind {POWER GROUND} {
        set names [dict get $supplies $kind]
        result [expr {[llength $names] > 0}] "LEF supply pins, [string tolower $kind]" [some $names]
    }
    set layers {}
    foreach box [$master getObstructions] {
        dict incr layers [[$box getTechLayer] getName]
    }
    result [expr {[dict size $layers] > 0}] "LEF obstructions" "[llength [$master getObstructions]] shapes on [some [lsort [dict keys $layers]]]"

    # Place the macro alone in an empty floorplan 10 um larger all round
    set margin [ord::microns_to_dbu 10.0]
    set chip [odb::dbChip_create $db [$db getTech]]
    set block [odb::dbBlock_create $chip view_check]
    $block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] \
        [expr {[$master getHeight] + 2 * $margin}]]
    set inst [odb::dbInst_create $block $master u_block]
    $inst setLocation $margin $margin
    $inst setPlacementStatus PLACED
    set outline [$inst getBBox]
    set outside {}
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] \
                        || [$box yMax] > [$master getHeight]} {
                    lappend outside [[$iterm getMTerm] getName]
                }
            }
        }
    }
    result [expr {![llength $outside]}] "LEF placed in an empty floorplan" \
        "at ([ord::dbu_to_microns [$outline xMin]], [ord::dbu_to_microns [$outline yMin]]) um, pins outside the outline: [some [lsort -unique $outside]]"
}

# Check that a Liberty view loads in the timer, times every port and publishes its clock latency
proc check_liberty {file cell buses untimed} {
    if {[catch {read_liberty $file} message]} {
        result 0 "Liberty loads" $message
        return
    }
    set found [get_lib_cells -quiet */$cell]
    if {[llength $found] != 1} {
        result 0 "Liberty loads" "[llength $found] cells named $cell in $file"
        return
    }
    result 1 "Liberty loads" "cell [get_full_name $found]"

    # Instantiate the cell in a wrapper with the netlist's ports, and link it
    set wrapper [file join [required CHECK_OUT] $cell.wrapper.v]
    set names [lmap bus $buses { lindex $bus 0 }]
    set channel [open $wrapper w]
    puts $channel "module view_check ([join $names {, }]);"
    foreach bus $buses {
        lassign $bus name direction msb lsb
        puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $channel "  $cell u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $wrapper
    link_design view_check

    # Compare the view's pins with the netlist's ports
    set bits [port_bits $buses]
    set pins [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] 8 end }]
    compare_names "Liberty pins" "netlist ports" [dict keys $bits] "pins" $pins

    # Require an arc or a check at every port but the listed ones
    set timed {}
    foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
        if {![regexp {^u_block/(\S+) -> u_block/(\S+) } [get_full_name $edge] -> from to]} {
            error "check_views: unparsed timing edge [get_full_name $edge]"
        }
        dict set timed $from 1
        dict set timed $to 1
    }
    set without [lmap name [dict keys $bits] { if {[dict exists $timed $name]} continue; set name }]
    set unexpected [lmap name $without { if {$name in $untimed} continue; set name }]
    set stale [lmap name $untimed { if {$name in $without} continue; set name }]
    result [expr {![llength $unexpected] && ![llength $stale]}] "Liberty ports with timing" \
        "[expr {[dict size $bits] - [llength $without]}] of [dict size $bits] ports, untimed [some $without], of them not listed [some $unexpected], listed but timed [some $stale]"

    # Read the latency that each clock pin publishes, at zero input slew
    set channel [open $file]
    set text [read $channel]
    close $channel
    set clocks [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $text]
    if {![llength $clocks]} {
        result 0 "Liberty clock latency" "no clock pin in $file"
    }
    foreach {match clock} $clocks {
        set start [string first $match $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set figures {}
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
            if {[regexp $pattern $group -> value]} {
                lappend figures "$side $value"
            }
        }
        result [expr {[llength $figures] == 2}] "Liberty clock latency, $clock" \
            "[expr {[llength $figures] ? [join $figures {, }] : {no clock tree path}}] ps, rising, at zero input slew"
    }
}

set kind [required VIEW_KIND]
set file [input_file [required VIEW_FILE]]
set cell [required VIEW_CELL]
set netlist [input_file [required VIEW_NETLIST]]
set buses [netlist_buses $netlist $cell]
puts "check_views: $file against the [dict size [port_bits $buses]] port bits of $cell in $netlist"

if {$kind eq "lef"} {
    check_lef $file $cell [port_bits $buses]
} elseif {$kind eq "liberty"} {
    set untimed [expr {[info exists ::env(VIEW_UNTIMED)] ? $::env(VIEW_UNTIMED) : ""}]
    check_liberty $file $cell $buses $untimed
} else {
    error "check_views: VIEW_KIND must be lef or liberty, not $kind"
}

if {$failures} {
    puts "check_views: $failures item(s) failed for $file"
    exit 1
}
puts "check_views: all items passed for $file"
