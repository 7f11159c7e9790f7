# Clock tree

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
estimate_parasitics -placement

proc db_inst {inst} {
    [ord::get_db_block] findInst [get_full_name $inst]
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of core_clk, and the slices' clock pins among them
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
set buffer_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "fbc_slice"} {
        set name [[$iterm getInst] getName]
        regexp {(?:u_slice|\[)(\d)} $name -> stripe
        dict set slice_pins $stripe $iterm
    } elseif {[$master getName] eq "fakeram7_64x256"} {
        lappend buffer_pins $iterm
    } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# The split lies between the four slices' clock pins, on the spine's centre line
set split_y 0.0
dict for {stripe iterm} $slice_pins {
    set split_y [expr {$split_y + [lindex [centre_of $iterm] 1] / 4.0}]
}

# Take the SRAM clock pins off the net, to hang them on the tree ahead of their
# registers once it is built
foreach iterm $buffer_pins {
    $iterm disconnect
}

# Trunk from the root at the south edge up the spine to the split, with one repeater
# halfway, on M7 so that its delay is mostly wire and holds across corners. Where an SRAM
# column covers the spine's centre line, the trunk runs up the strip east of it, since
# the router would buffer a clock wire laid over the SRAMs.
set trunk_x $centre_x
set east_edge [ord::dbu_to_microns [$die xMax]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    if {[$master getName] eq "fbc_slice"} {
        if {$west > $centre_x && $west < $east_edge} {
            set east_edge $west
        }
    } elseif {$west < $centre_x && [ord::dbu_to_microns [$box xMax]] > $centre_x} {
        set trunk_x [expr {max($trunk_x, [ord::dbu_to_microns [$box xMax]])}]
    }
}
if {$trunk_x != $centre_x} {
    set trunk_x [expr {($trunk_x + $east_edge) / 2.0}]
}
set root [db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [$clock_net getName] \
    -location [list $trunk_x 4.0] -buffer_name clock_root -net_name clock_trunk_low]]
set middle [db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [[[$root findITerm Y] getNet] getName] \
    -location [list $trunk_x [expr {$split_y / 2.0}]] -buffer_name clock_trunk -net_name clock_trunk_high]]

# Stream that owns a sink: the register slice and the frame control's registers of
# stream N feed slice N's port registers, or "" for the spine's shared logic
proc owner_of {iterm} {
    set name [[$iterm getInst] getName]
    if {[regexp {^u_stream(\d)\.} $name -> stream] || [regexp {^u_frame_ctrl\.stream\\?\[(\d)\\?\]\.} $name -> stream]} {
        return $stream
    }
    return ""
}

# Split: one driver for each slice at the split, each branch running to a leaf buffer
# beside the slice's clock pin, the four branches matched in length. Each leaf drives its
# slice and the spine's sinks in its quadrant, so the south sinks beside the root take
# their delay from the trunk and a branch like the far ones, not from a chain of cells.
# A stream's register slice and frame-control registers hang on the leaf of the slice
# that they feed, wherever they stand, so that their paths into its port registers share
# the clock up to that leaf. Hung by quadrant, stream 0's frame control shared only the
# trunk with its port registers, 64 ps apart at SS, and kept +0.5 ps of hold (run t47).
set owned [llength [lmap sink $sinks { expr {[owner_of $sink] ne "" ? 1 : [continue]} }]]
if {!$owned} {
    error "clock: no sink of a stream's register slice or frame control found"
}
puts "clock: $owned sinks of the streams' register slices and frame control hang on their slices' leaves"
set branch_nets {}
set leaf_nets {}
set leaf_by_stripe {}
set clock_cells [list $root $middle]
dict for {stripe iterm} $slice_pins {
    lassign [centre_of $iterm] pin_x pin_y
    set side [expr {$pin_x < $centre_x ? 1.0 : -1.0}]
    set quadrant {}
    foreach sink $sinks {
        set owner [owner_of $sink]
        if {$owner ne ""} {
            if {$owner == $stripe} {
                lappend quadrant $sink
            }
            continue
        }
        lassign [centre_of $sink] x y
        if {($x < $centre_x) == ($pin_x < $centre_x) && ($y < $split_y) == ($pin_y < $split_y)} {
            lappend quadrant $sink
        }
    }
    set leaf [db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [concat [list $iterm] $quadrant] \
        -load_pins_on_diff_nets -location [list [expr {$pin_x + 3.0 * $side}] $pin_y] \
        -buffer_name clock_leaf$stripe -net_name clock_slice$stripe]]
    set branch [db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [list [$leaf findITerm A]] \
        -location [list $trunk_x $split_y] -buffer_name clock_split$stripe -net_name clock_branch$stripe]]
    lappend branch_nets [[[$branch findITerm Y] getNet] getName]
    lappend leaf_nets [[[$leaf findITerm Y] getNet] getName]
    dict set leaf_by_stripe $stripe [$leaf getName]
    lappend clock_cells $leaf $branch
}
set trunk_nets [lmap inst [list $root $middle] { [[$inst findITerm Y] getNet] getName }]
steer_nets $trunk_nets M7
steer_nets $branch_nets M6-M7 2.0
foreach inst $clock_cells {
    set_dont_touch [get_cells [$inst getName]]
}

# Keep the router's repair off the trunk. Its wire buffers on the trunk cost about 60 ps
# of insertion delay in every branch, and the BUFx24 drives the full length on M7.
set_dont_touch [get_nets $trunk_nets]
detailed_placement
puts "clock: trunk at x $trunk_x um, split at y $split_y um, [llength $sinks] spine sinks shared over four leaves"

# Trees behind the clock gates first, so that the leaves' trees count the time behind
# each gate when they are balanced
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {[llength $gated_nets]} {
    build_clock_trees $gated_nets $tree_cells 20 50 24
}

# Trees below the four leaves, and for hclk. The leaves' trees are balanced against the
# clock latency inside each slice, which its Liberty gives, so the spine's registers are
# clocked with the slices' port registers.
set fabric_net [[[$block findBTerm hclk] getNet] getName]
build_clock_trees [concat $leaf_nets [list $fabric_net]] $tree_cells 40 50 24
estimate_parasitics -placement

source flow/common/clock.tcl
source flow/common/scan.tcl

# List a cell's input pins, for the fan-in walk of the common helpers
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Find the split leaf that clocks a pin, up through buffers and clock gates
proc leaf_of {iterm} {
    for {set step 0} {$step < 40} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^clock_leaf(\d)} [$driver getName] -> stripe]} {
            return $stripe
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Find the registers within a few cells of the pixel and AXI ports
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(pix\d_|m_axi_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net depth
            if {[dict exists $seen [$net getName]] || $depth > 8} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    dict set found [$inst getName] $inst
                } elseif {![$master isBlock]} {
                    foreach next [$inst getITerms] {
                        set next_net [$next getNet]
                        if {$next_net ne "NULL" && ($forward ? [$next isOutputSignal] : [$next isInputSignal])} {
                            lappend queue [list $next_net [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    dict values $found
}

# Mean late arrival of the port registers under each leaf
proc leaf_port_arrivals {registers} {
    set sums {}
    foreach register $registers {
        set stripe [leaf_of [$register findITerm CLK]]
        if {$stripe eq ""} {
            continue
        }
        dict lappend sums $stripe [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    }
    set means {}
    foreach stripe [lsort [dict keys $sums]] {
        set values [dict get $sums $stripe]
        dict set means $stripe [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Delay the earlier leaves, so that the port registers of all four quadrants are
# clocked together. Each quadrant's tree is balanced on its own and ends at a latency
# of its own, while the port budgets count from the mean arrival over all four. A leaf
# stops within half a buffer's delay of the latest.
set registers [port_registers]
set means [leaf_port_arrivals $registers]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts "clock: [llength $registers] port registers, mean arrival by leaf $means"
set delay_cells {}
dict for {stripe mean} $means {
    set leaf [$block findInst [dict get $leaf_by_stripe $stripe]]
    lassign [centre_of [$leaf findITerm A]] x y
    set pads 0
    unset_dont_touch [get_cells [$leaf getName]]
    while {$mean < $target - 8.0 && $pads < 10} {
        set pad [db_inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [$leaf findITerm A]] \
            -location [list $x [expr {$y + 1.0 + $pads}]] -buffer_name clock_delay${stripe}_$pads \
            -net_name clock_delay${stripe}_$pads]]
        lappend delay_cells $pad
        estimate_parasitics -placement
        set mean [dict get [leaf_port_arrivals $registers] $stripe]
        incr pads
    }
    puts "clock: leaf $stripe delayed by $pads buffers to [format %.1f $mean] ps, aim [format %.1f $target] ps"
}
foreach inst $delay_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach name [dict values $leaf_by_stripe] {
    set_dont_touch [get_cells $name]
}

# Order the spine's chains again by clock leaf net, each chain's last flop kept.
# A link between flops of one leaf net sees no skew beyond that net's wire, where a link
# across leaves, quadrants or clock gates needs hold buffers in shift mode.
# The scan input makes the first flop a port register, so on the core_clk chains the flop
# clocked nearest the port registers' aim takes that place. No synchronizer's first stage
# is chosen. The hclk chain keeps its first flop.
set fabric_registers [lmap cell [all_registers -clock hclk -cells] { $block findInst [get_full_name $cell] }]
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
for {set chain 16} {$chain < $scan_ports} {incr chain} {
    set flops [chain_flops "scan_in\[$chain\]"]
    set input_net [[[lindex $flops 0] findITerm SI] getNet]
    set first [lindex $flops 0]
    set fabric [expr {$first in $fabric_registers}]
    set best_error 1e9
    foreach inst [lrange $flops 0 end-1] {
        if {$fabric || [string match *stage1* [$inst getName]]} {
            continue
        }
        set error [expr {abs([get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise] - $target)}]
        if {$error < $best_error} {
            set first $inst
            set best_error $error
        }
    }
    set groups {}
    set places {}
    set position 0
    foreach inst [lrange $flops 0 end-1] {
        if {$inst eq $first} {
            continue
        }
        set leaf_net [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf_net $inst
        dict lappend places $leaf_net $position
        incr position
    }
    set ranked {}
    dict for {leaf_net members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[dict get $places $leaf_net]] / double([llength $members])}]
        lappend ranked [list $mean $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend order {*}[snake_order [lindex $entry 1] 2.7]
    }
    set order [concat [list $first] $order [list [lindex $flops end]]]
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $input_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    puts "scan: chain $chain ordered again over [dict size $groups] clock leaf nets, [llength $flops] flops,\
        first [$first getName]"
}
puts "scan: [remove_unloaded_buffers] buffers left without loads removed"
estimate_parasitics -placement

# Hang each SRAM's clock pin on the ungated tree, through a buffer of its own, 20 ps ahead
# of the registers that drive it. The SRAMs need 50 ps of hold at every corner, which the
# earlier edge gives them with fewer hold buffers on their inputs. Only buffers reached
# from core_clk through buffers alone are offered, since a branch behind a clock gate runs
# only while it is open, and only nets without registers, whose clocks the SRAM's 25 fF
# would slow.
hang_macros $buffer_pins 20.0

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc -mode func $::env(TOP_FUNC_SDC)
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
set_mode func
estimate_parasitics -placement
report_stage cts_built
report_clock_latency > $::env(TOP_BUILD)/cts.latency.rpt
report_clock_skew >> $::env(TOP_BUILD)/cts.latency.rpt

# List the ends under the hold margin in each scene, for the run record
set ends_report $::env(TOP_BUILD)/cts.hold_ends.rpt
close [open $ends_report w]
foreach mode {func shift} {
    set_mode $mode
    foreach scene [get_scenes -modes $mode] {
        set name [get_name $scene]
        set output [open $ends_report a]
        puts $output "scene $name"
        close $output
        report_checks -path_delay min -scene $name -format end -slack_max 10 -group_path_count 100000 \
            -endpoint_path_count 1 >> $ends_report
    }
}
set_mode func

# Repair setup, then hold at both corners and in both modes, only where it misses
repair_design
repair_timing -setup
repair_hold 10

# Reach the buffers of these repairs with spares too, ahead of legalization. In trial t58
# a slew buffer in the open middle of the spine lay 19.9 um from a cluster.
keep_spares $::env(TOP_BUILD)/spares.txt
cover_spares $spare_flops
write_spare_record $::env(TOP_BUILD)/spares.txt

detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/cts.odb
