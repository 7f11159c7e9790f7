# Clock balance by ECO on the routed top

# The spine's trees are balanced on placement estimates, and after routing some of
# their branches end apart, differently in each run: the spine's registers lay 74.4 ps
# apart at SS on run t16, against 60 ps. Here the branches are judged on the routed
# and extracted top, one at a time. A branch is a clock gate hung on the ungated tree,
# an SRAM's own clock buffer, or a buffer of that tree that drives registers. Each
# register and SRAM clock pin further than 24 ps from the median arrival adds the
# excess to a penalty. The branch that adds most is made faster if it is late, its own
# cell or else its driver swapped for the SLVT twin, which keeps every wire; a leaf of
# four registers or fewer whose cells are SLVT already has its registers moved to the
# nearest leaf of the same tree that arrives before the median. An early branch is
# given a delay buffer in front. The changed nets are routed again.
# The move stays only if the penalty fell and the spread between the earliest and the
# latest pin grew by 3 ps at most; else it is taken back and the branch is left alone.
# The hold that the moved clocks cost is then repaired.

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl
source flow/common/clock.tcl
set window 24.0
set most_tries 60
set most_moved 4

# Registers' and SRAMs' clock pins below a cell, through buffers and clock gates
proc register_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {([string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK")
                || ([string match fakeram* $master] && [[$iterm getMTerm] getName] eq "clk")} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                lappend queue $load
            }
        }
    }
    return $sinks
}

# Late arrival of the edge that a register samples on, counted from the rising edge
# at the clock port, so that falling-edge registers compare with rising-edge ones
proc register_arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    if {[string match SDFL* [[[$iterm getInst] getMaster] getName]]} {
        set port [get_ports core_clk]
        set values [list [get_property $pin arrival_max_fall] [get_property $port arrival_max_fall] \
            [get_property $port arrival_max_rise]]
        if {[catch {expr {[lindex $values 0] - [lindex $values 1] + [lindex $values 2]}} arrival]} {
            error "clock eco: no clock arrival at [pin_name $iterm] ($values)"
        }
        return $arrival
    }
    get_property $pin arrival_max_rise
}

proc mean_arrival_of {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set arrival [register_arrival $sink]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock eco: no clock arrival at [pin_name $sink] ($arrival)"
        }
        set sum [expr {$sum + $arrival}]
    }
    expr {$sum / [llength $sinks]}
}

# The branches: input pin, the instance that drives that pin's net, and the clock pins
# of registers and SRAMs below it. A buffer whose net also feeds other buffers or gates
# is a branch too, with all that lies below it.
proc branches {} {
    set found {}
    foreach output [clock_buffer_outputs] {
        set direct 0
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                set sinks [register_sinks [$iterm getInst]]
                if {[llength $sinks]} {
                    lappend found [list $iterm [$output getInst] $sinks]
                }
            } elseif {[regexp {^(SDF|fakeram)} $master]} {
                set direct 1
            }
        }
        set buffer [$output getInst]
        if {$direct && [$buffer findITerm A] ne "NULL"} {
            set input [$buffer findITerm A]
            lappend found [list $input [net_driver [$input getNet]] [register_sinks $buffer]]
        }
    }
    return $found
}

# Route again, on the global routes kept, the nets whose wires a change has made wrong:
# the nets given, and those of cells that are new since the list of old cells was taken.
# Every old cell is held in place while the new ones are legalized.
proc route_changes {touched old_cells} {
    set block [ord::get_db_block]
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells [$inst getName]]} {
            lappend new_cells $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_BUILD)/clock_eco.drc.rpt -droute_end_iter 64
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
    return [llength [lsort -unique $touched]]
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# The penalty over every clock pin of the branches, each counted once, the earliest and
# latest arrival, and each branch's own share
proc measure {branches median window} {
    set arrival_of {}
    foreach branch $branches {
        foreach sink [lindex $branch 2] {
            if {![dict exists $arrival_of $sink]} {
                dict set arrival_of $sink [register_arrival $sink]
            }
        }
    }
    set penalty 0.0
    dict for {sink arrival} $arrival_of {
        set penalty [expr {$penalty + max(0.0, abs($arrival - $median) - $window)}]
    }
    set excess {}
    foreach branch $branches {
        set own 0.0
        foreach sink [lindex $branch 2] {
            set own [expr {$own + max(0.0, abs([dict get $arrival_of $sink] - $median) - $window)}]
        }
        lappend excess $own
    }
    set arrivals [lsort -real [dict values $arrival_of]]
    list $penalty [lindex $arrivals 0] [lindex $arrivals end] $excess
}

proc median_of {branches} {
    set arrivals {}
    foreach branch $branches {
        foreach sink [lindex $branch 2] {
            lappend arrivals [register_arrival $sink]
        }
    }
    set arrivals [lsort -real $arrivals]
    lindex $arrivals [expr {[llength $arrivals] / 2}]
}

# Give a cell another master of the same footprint and time the top again
proc swap_master {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

# Put a delay buffer in front of a branch's pin and route the change; returns the buffer
proc delay_pin {pin} {
    set old_cells [cell_names]
    global_route -start_incremental
    set net [$pin getNet]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [[$pin getInst] getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
    set pad [net_driver [$pin getNet]]
    route_changes [list $net] $old_cells
    return $pad
}

# Take a delay buffer out again and route the change
proc undelay_pin {pin pad} {
    global_route -start_incremental
    set feed [[$pad findITerm A] getNet]
    set pad_net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $pin connect $feed
    route_changes [list $feed] [cell_names]
}

# Move a few registers from their leaf buffer to another one's net and route the change
proc rehang_sinks {sinks net} {
    global_route -start_incremental
    set touched [list $net]
    foreach sink $sinks {
        lappend touched [$sink getNet]
        $sink disconnect
        $sink connect $net
    }
    route_changes $touched [cell_names]
}

proc loads_of {cell} {
    set count 0
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Take out a leaf buffer that drives nothing now, and route the net that fed it
proc remove_idle_leaf {leaf} {
    global_route -start_incremental
    set feed [[$leaf findITerm A] getNet]
    set idle [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $idle
    route_changes [list $feed] [cell_names]
}

# The leaf of the same tree, arriving before the median, nearest to a late leaf's registers
# A leaf buffer's name ends in the name of its tree.
proc nearest_early_leaf {pin sinks branches median} {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[$pin getInst] getName] -> tree]} {
        return ""
    }
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set nearest ""
    set best_distance 0
    foreach branch $branches {
        set leaf [[lindex $branch 0] getInst]
        if {$leaf eq [$pin getInst] || ![string match clkbuf_leaf_*_$tree [$leaf getName]]} continue
        if {[mean_arrival_of [lindex $branch 2]] >= $median} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }
    return $nearest
}

# Time the routed top on its extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set_mode func
set median [median_of [branches]]
lassign [measure [branches] $median $window] penalty low high
puts [format "clock eco: median %.1f ps, clock pins %.1f to %.1f ps, penalty %.1f" $median $low $high $penalty]

set left_alone {}
set kept 0
for {set try 1} {$try <= $most_tries} {incr try} {
    # The branch that adds most to the penalty, of those not left alone
    set branches [branches]
    lassign [measure $branches $median $window] penalty low high excess
    set chosen ""
    set most 0.0
    foreach branch $branches own $excess {
        set pin [lindex $branch 0]
        if {$own > $most && ![dict exists $left_alone [pin_name $pin]]} {
            set most $own
            set chosen $branch
        }
    }
    if {$chosen eq ""} {
        break
    }
    lassign $chosen pin driver sinks
    set key [pin_name $pin]
    set mean [mean_arrival_of $sinks]
    set leaf ""
    if {$mean > $median} {
        # A late branch gets the SLVT twin of its own cell, then of its driver: the same
        # footprint and pins, so no wire changes, and a smaller step than a tree level
        set cell [$pin getInst]
        if {[string match *_L [[$cell getMaster] getName]]} {
            set target $cell
        } elseif {[string match *_L [[$driver getMaster] getName]]} {
            set target $driver
        } elseif {[llength $sinks] <= $most_moved && [loads_of $cell] == [llength $sinks]} {
            set leaf [nearest_early_leaf $pin $sinks $branches $median]
        }
        if {$leaf ne ""} {
            # Both cells are SLVT already: hang the few registers on a nearby earlier leaf
            set old_net [[lindex $sinks 0] getNet]
            rehang_sinks $sinks [[$leaf findITerm Y] getNet]
            set undo [list rehang_sinks $sinks $old_net]
            set what "moved to [$leaf getName]"
        } elseif {[info exists target]} {
            set old_master [[$target getMaster] getName]
            swap_master $target [regsub {_L$} $old_master _SL]
            set undo [list swap_master $target $old_master]
            set what "[$target getName] to SLVT"
            unset target
        } else {
            dict set left_alone $key 1
            continue
        }
    } else {
        set pad [delay_pin $pin]
        set undo [list undelay_pin $pin $pad]
        set what "delayed"
    }
    set spread [expr {$high - $low}]
    lassign [measure [branches] $median $window] after low high
    if {$after < $penalty - 0.5 && $high - $low <= $spread + 3.0} {
        incr kept
        if {$leaf ne ""} {
            remove_idle_leaf $cell
        }
        puts [format "clock eco: %s, %d pins at %.1f ps, %s: penalty %.1f to %.1f, pins %.1f to %.1f ps" \
            $key [llength $sinks] $mean $what $penalty $after $low $high]
    } else {
        {*}$undo
        dict set left_alone $key 1
        puts [format "clock eco: %s, %d pins at %.1f ps, %s and taken back: penalty %.1f to %.1f" \
            $key [llength $sinks] $mean $what $penalty $after]
    }
}
lassign [measure [branches] $median $window] penalty low high
puts [format "clock eco: %d moves kept, clock pins %.1f to %.1f ps, penalty %.1f" $kept $low $high $penalty]

# Repair the hold that the moved clocks cost, in both modes, and route the repairs
report_stage clock_eco_moved
set old_cells [cell_names]
global_route -start_incremental

# Sign-off reads hold up to 5 ps worse than the router's extraction after fill (run
# t36: +4.0 against +0.5 ps at SS; run t54: +9.7 against +4.9 ps at FF on an SRAM's write
# data), so the ends are repaired to 12 ps, and only those under it.
# Pixel and scan inputs count from a reference register's clock, which the sign-off
# extraction puts a few ps further from the capture clocks, so they get 4 ps more, and
# their budget is restored after the repair. The AXI inputs are left out, since their
# worst path is also the worst for setup.
set core_edge [at_mean_arrival core_clk]
set margin_inputs [concat $::pixel_inputs $::scan_core_inputs]
set_input_delay {*}$core_edge -min -4 $margin_inputs
repair_hold 12
set_input_delay {*}$core_edge -min 0 $margin_inputs
set routed [route_changes {} $old_cells]
puts "clock eco: hold repaired, $routed nets routed again"
report_stage clock_eco
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/clock_eco.odb
