# Scan chain stitching by location

# Chains of the spine: 16 and 17 on the rising edge of core_clk, split at the spine's
# middle, 18 on its falling-edge port registers, 19 on hclk. Chains 0 to 15 run in
# the slices and are wired to their ports already.
set block [ord::get_db_block]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set_mode func

proc scan_cells {registers} {
    set cells {}
    foreach cell $registers {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend cells $inst
        }
    }
    return $cells
}

set west {}
set east {}
foreach inst [scan_cells [all_registers -rise_clock core_clk -edge_triggered -cells]] {
    if {[lindex [$inst getLocation] 0] < $centre_x} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
set chains [dict create 16 $west 17 $east \
    18 [scan_cells [all_registers -fall_clock core_clk -edge_triggered -cells]] \
    19 [scan_cells [all_registers -rise_clock hclk -edge_triggered -cells]]]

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

dict for {chain cells} $chains {
    if {![llength $cells]} {
        error "scan chain $chain has no flops"
    }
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
    puts "scan: chain $chain holds [llength $cells] flops"
}
