# Scan insertion by database edits

# Swap every plain flop for its scan twin, with the scan enable on SE and SI left open until stitching
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $term] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
}

# Find the centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]
}

# Order flops as a snake over lanes of the given height, from the south-west corner
proc snake_order {flops lane_height} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set lane [expr {int(floor($y / $lane_height))}]
        lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

# Stitch the scan flops by location into chains, one band of the core each from south to north
proc stitch_chains {in_prefix out_prefix count} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops [list [lindex [inst_centre $inst] 1] $inst]
        }
    }
    set flops [lmap entry [lsort -index 0 -real $flops] { lindex $entry 1 }]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$total * $chain / $count}]
        set last [expr {$total * ($chain + 1) / $count - 1}]
        set order [snake_order [lrange $flops $first $last] 2.7]

        # Link each flop's SI to the QN of the one before, the first to the chain's input
        set previous [[$block findBTerm "$in_prefix\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Drive the chain's output through its port cell, an inverter where the chain has an odd length
        # SDFH has only QN, so every link inverts and the stored values alternate in polarity along
        # the chain; with the inverter the chain's output follows its input, shifted by its length.
        set port_net [[$block findBTerm "$out_prefix\[$chain\]"] getNet]
        set driver [port_driver $port_net]
        set length [llength $order]
        set kind [expr {$length % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        $driver swapMaster [[ord::get_db] findMaster $kind]
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
        lappend chains [list $length $kind]
        puts "scan: chain $chain has $length flops, output through $kind"
    }
    return $chains
}

# Find the cell that drives a net
proc port_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "scan: [$net getName] has no driver"
}

# Build a buffer tree on a net by location, at most fanout loads a buffer
proc buffer_net_by_location {net_name master_name fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set net [$block findNet $net_name]
    set level 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $fanout} break
        set groups [split_by_location $loads $fanout]
        set index 0
        foreach group $groups {
            set name "${net_name}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block $name]
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
                $iterm disconnect
                $iterm connect $branch
            }
            set count [llength $group]
            $buffer setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            incr index
        }
        puts "scan: $net_name level $level has $index buffers"
        incr level
    }
}

# Split pins into groups of at most size pins by halving the longer side
proc split_by_location {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide > $tall ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
    set high [lmap point [lrange $sorted $half end] { lindex $point 2 }]
    concat [split_by_location $low $size] [split_by_location $high $size]
}

# Find the flop whose SI a net reaches, through the buffers and inverters that repair has put in
proc scan_load {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Remove buffers and inverters that drive nothing
proc remove_unloaded_buffers {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}

# Follow a stitched chain from its input port to its last flop
proc chain_flops {in_port} {
    set net [[[ord::get_db_block] findBTerm $in_port] getNet]
    set flops {}
    while {[set next [scan_load $net]] ne ""} {
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Order each chain again by clock leaf once the tree stands, its first and last flops kept
# Links between flops of one leaf net see no skew beyond that net's wire, so they need far fewer
# hold buffers. The leaves follow each other as their flops did, and each leaf keeps the snake order.
proc restitch_by_clock_leaf {in_prefix count} {
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops [chain_flops "$in_prefix\[$chain\]"]
        set inner [lrange $flops 1 end-1]
        set groups {}
        set places {}
        set position 0
        foreach inst $inner {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend groups $leaf $inst
            dict lappend places $leaf $position
            incr position
        }
        set ranked {}
        dict for {leaf members} $groups {
            set mean [expr {[tcl::mathop::+ {*}[dict get $places $leaf]] / double([llength $members])}]
            lappend ranked [list $mean $members]
        }
        set order {}
        foreach entry [lsort -real -index 0 $ranked] {
            lappend order {*}[snake_order [lindex $entry 1] 2.7]
        }

        # Link the chain again in the new order
        lappend order [lindex $flops end]
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set previous [[[lindex $flops 0] findITerm QN] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        puts "scan: chain $chain ordered again over [dict size $groups] clock leaves, [llength $flops] flops"
    }
    puts "scan: [remove_unloaded_buffers] buffers left without loads removed"
}

# Count the inverters from a net to an output port through buffers and inverters; -1 where it does not arrive
proc inversions_to_port {net port} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net count
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $count
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName] -> kind]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                lappend queue [list $output [expr {$count + ($kind eq "INV")}]]
            }
        }
    }
    return -1
}

# Trace every chain from its input to its output and write their lengths and polarity
proc report_chains {in_prefix out_prefix count file} {
    set output [open $file w]
    puts $output "chain  flops  inverters after the last flop  output follows input"
    set total 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops [chain_flops "$in_prefix\[$chain\]"]
        set length [llength $flops]
        set inverters [inversions_to_port [[[lindex $flops end] findITerm QN] getNet] "$out_prefix\[$chain\]"]
        if {$inverters < 0} {
            close $output
            error "scan: chain $chain does not reach $out_prefix\[$chain\]"
        }
        set follows [expr {($length + $inverters) % 2 == 0 ? "yes" : "inverted"}]
        puts $output [format "%5d  %5d  %29d  %s" $chain $length $inverters $follows]
        incr total $length
    }
    puts $output "total  $total"
    close $output
    puts "scan: $total flops traced in $count chains"
}
