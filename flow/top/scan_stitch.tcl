# Scan chain stitching by location

# Chains 0 to 15 run in the slices and are wired to their ports already. The spine
# keeps one clock edge to a chain: 16 to 26 on the rising edge of core_clk, 27 and 28
# on its falling-edge port registers, 29 on hclk. Each group is split by location into
# chains of equal length, as many as keep them within the slice's longest chain.
set block [ord::get_db_block]
set_mode func

proc scan_cells {registers} {
    set cells {}
    foreach cell $registers {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# First chain and chain count of each group
set groups [list \
    [list 16 11 [scan_cells [all_registers -rise_clock core_clk -edge_triggered -cells]]] \
    [list 27 2 [scan_cells [all_registers -fall_clock core_clk -edge_triggered -cells]]] \
    [list 29 1 [scan_cells [all_registers -rise_clock hclk -edge_triggered -cells]]]]

# Check that the groups take every spine port and no more
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr ports
    }
}
lassign [lindex $groups end] last_first last_count
if {$last_first + $last_count != $ports} {
    error "scan: the groups end at chain [expr {$last_first + $last_count - 1}], the design has $ports scan inputs"
}

# Order a chain as a snake over bands 10 um tall, so that each hop stays short
proc snake_order {cells} {
    set band_height [ord::microns_to_dbu 10.0]
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Measure the cells' spread in x and y, in database units
proc extent {cells} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Estimate the wire of a snake through cells from their spread
proc snake_length {cells} {
    lassign [extent $cells] width height
    expr {double($height) / [ord::microns_to_dbu 10.0] * $width + $height}
}

# Split cells into count chains of equal length, cutting each set across x or y,
# whichever gives the shorter snakes. Halves come west or south first.
# The falling-edge port registers stand in two lanes on either side of the spine,
# where a cut across y would make every band of the snake cross the spine.
proc split_by_location {cells count} {
    if {$count == 1} {
        return [list $cells]
    }
    set low_count [expr {$count / 2}]
    set cut [expr {([llength $cells] * $low_count + $count / 2) / $count}]
    set best ""
    foreach axis {0 1} {
        set sorted [lmap entry [lsort -integer -index $axis \
            [lmap inst $cells { concat [$inst getLocation] [list $inst] }]] { lindex $entry 2 }]
        set low [lrange $sorted 0 [expr {$cut - 1}]]
        set high [lrange $sorted $cut end]
        set cost [expr {[snake_length $low] + [snake_length $high]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set halves [list $low $high]
        }
    }
    concat [split_by_location [lindex $halves 0] $low_count] \
        [split_by_location [lindex $halves 1] [expr {$count - $low_count}]]
}

# Net on a port, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Net from a flop's output, made if it has none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set chains {}
foreach group $groups {
    lassign $group first count cells
    if {[llength $cells] < $count} {
        error "scan: [llength $cells] flops for chains $first to [expr {$first + $count - 1}]"
    }
    set chain $first
    foreach part [split_by_location $cells $count] {
        dict set chains $chain $part
        incr chain
    }
}

dict for {chain cells} $chains {
    # End the chain on the last flop that is no synchronizer's first stage, since the
    # chain's end also drives its scan output. The bits of one synchronizer sit side by
    # side, so the flops behind that one move to the chain's start.
    set order [snake_order $cells]
    set last [llength $order]
    while {[incr last -1] >= 0 && [regexp {stage1} [[lindex $order $last] getName]]} {}
    if {$last < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    set order [concat [lrange $order [expr {$last + 1}] end] [lrange $order 0 $last]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output's constant driver is a buffer until now: feed it from the chain
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    [$driver findITerm A] connect $previous
    lassign [extent $cells] width height
    puts [format "scan: chain %d holds %d flops over %.0f x %.0f um" $chain [llength $cells] \
        [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
