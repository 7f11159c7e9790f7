# Top floorplan

source $::env(TOP_FLOW)/read.tcl

set block [ord::get_db_block]

# Snap to the rows (0.27 um) and the sites (0.054 um)
proc on_rows {value} {
    expr {round($value / 0.27) * 0.27}
}

proc on_sites {value} {
    expr {round($value / 0.054) * 0.054}
}

# Find the macros by their masters
set slices {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fbc_slice"} {
        lappend slices $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend buffers $inst
    }
}
if {[llength $slices] != 4 || [llength $buffers] != 4} {
    error "expected four slices and four burst-buffer SRAMs, found [llength $slices] and [llength $buffers]"
}

# Stripe number of a macro, the first digit of its instance name
proc stripe_of {inst} {
    regexp {(\d)} [$inst getName] -> stripe
    return $stripe
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Spine width from its contents: the netlist's cells grown as in the routed top of
# release 1.1 (6,473 um2 after synthesis, 9,953 um2 routed with the taps), and the
# burst buffers, at 55 % of the spine between the slices
set cell_area 0.0
set buffer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] eq "fakeram7_64x256"} {
        set buffer_area [expr {$buffer_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set growth 1.54
set spine_utilization 0.55

# Heights: south band, two slices with the channel between them. The south band is a
# whole number of strap pitches (5.4 um), so that the slices' edges keep clear of the
# spine's M6 straps. The stream register slices sit in the spine's north end under their
# pins, so no band is kept above the north slices.
set south_band 16.2
set north_band 0.0
set channel 8.1
set margin 1.08
set core_height [on_rows [expr {$south_band + 2 * $slice_height + $channel + $north_band}]]
set spine_width [on_sites [expr {($cell_area * $growth + $buffer_area) / $spine_utilization / $core_height}]]

# Across the spine: a lane of port registers beside each slice, a column of two burst
# buffers inside each lane, and the strip between the columns for the merge, the W path
# and the clock trunk
set port_lane 4.32
set strip_width [expr {$spine_width - 2 * ($port_lane + $buffer_width)}]
if {$strip_width < 10.8} {
    error "floorplan: the spine of $spine_width um leaves only $strip_width um between the burst-buffer columns"
}
set core_width [on_sites [expr {2 * $slice_width + $spine_width}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts "floorplan: cells [format %.0f $cell_area] um2, burst buffers [format %.0f $buffer_area] um2"
puts "floorplan: die $die_width x $die_height um, spine $spine_width um, strip [format %.3f $strip_width] um, slice $slice_width x $slice_height um"

# Slices flush with the core's sides, west pair mirrored so that every port edge faces the spine
set west_x $margin
set east_x [expr {$margin + $core_width - $slice_width}]
set south_y [expr {$margin + $south_band}]
set north_y [on_rows [expr {$south_y + $slice_height + $channel}]]
foreach inst $slices {
    set stripe [stripe_of $inst]
    set x [expr {$stripe % 2 == 0 ? $west_x : $east_x}]
    set y [expr {$stripe < 2 ? $north_y : $south_y}]
    set orientation [expr {$stripe % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Heights of the slice's code outputs and clock pin on its spine edge
set code_low $slice_height
set code_high 0.0
foreach mterm [$slice_master getMTerms] {
    set name [$mterm getName]
    set box [$mterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match pk_* $name]} {
        set code_low [expr {min($code_low, $y)}]
        set code_high [expr {max($code_high, $y)}]
    } elseif {$name eq "core_clk"} {
        set clock_pin_y $y
    }
}

# Burst buffers in two columns facing the strip, the west slices' buffers in the west
# column (mirrored, pins east) and the east slices' in the east column (pins west). Each
# buffer stands beside its slice's code outputs, so the south pair lies in the south half
# and the north pair in the north half, and the heights of the slices' clock pins, where
# the clock branches cross the spine, stay clear of them.
set spine_x [expr {$margin + $slice_width}]
set spine_end [expr {$spine_x + $spine_width}]
set centre_x [expr {$margin + $core_width / 2.0}]
set buffer_rows [expr {ceil($buffer_height / 0.27 - 1e-6) * 0.27}]
foreach inst $buffers {
    set stripe [stripe_of $inst]
    set slice_y [expr {$stripe < 2 ? $north_y : $south_y}]
    set y [on_rows [expr {$slice_y + ($code_low + $code_high - $buffer_rows) / 2.0}]]
    set branch_y [expr {$slice_y + $clock_pin_y}]
    if {$y + $buffer_rows > $branch_y - 1.08 && $y < $branch_y + 1.08} {
        error "floorplan: burst buffer [$inst getName] covers the clock branch at y $branch_y um"
    }
    if {$stripe % 2 == 0} {
        set x [on_sites [expr {$spine_x + $port_lane}]]
        set orientation MY
    } else {
        set x [on_sites [expr {$spine_end - $port_lane - $buffer_width}]]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orientation, clock branch at y [format %.3f $branch_y] um"
}

# Taps, with rows kept off the macros' edges. The vertical halo covers the channel
# between the slices of a side, which is left to routing.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y [expr {$channel / 2.0 + 0.27}]

# Pixel streams on the north edge over the spine, one quarter of it each between the
# port lanes, the south slices' streams in the middle two since they run down the spine
set quarter [expr {($spine_width - 2 * $port_lane) / 4.0}]
set top_regions {}
foreach stripe {0 2 3 1} position {0 1 2 3} {
    set left [expr {$spine_x + $port_lane + $position * $quarter}]
    dict set top_regions $stripe [list [expr {$left + 0.5}] [expr {$left + $quarter - 0.5}]]
}
dict for {stripe span} $top_regions {
    set_io_pin_constraint -pin_names [get_ports pix${stripe}_*] -region top:[join $span -]
}

# Core clock at the middle of the south edge, the AXI master beside it under the spine,
# the AHB slave to the east over the register file's region with hclk at its middle,
# test and reset to the west
set registers_x1 [on_sites [expr {$spine_end + 1.08}]]
set registers_x2 [on_sites [expr {$registers_x1 + 32.4}]]
set hclk_x [on_sites [expr {($registers_x1 + $registers_x2) / 2.0}]]
place_pin -pin_name core_clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name hclk -layer M5 -location [list $hclk_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:[expr {$spine_x + 1.0}]-[expr {$spine_end - 1.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* irq hresetn}] -region bottom:$registers_x1-$registers_x2
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode core_rst_n}] -region bottom:2.0-[expr {$spine_x - 2.0}]
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
    -exclude bottom:[expr {$centre_x - 1.0}]-[expr {$centre_x + 1.0}] \
    -exclude bottom:[expr {$hclk_x - 1.0}]-[expr {$hclk_x + 1.0}]

# Swap in the scan flops now that the floorplan stands
source $::env(TOP_FLOW)/scan_swap.tcl

# Fence the cells whose names match a pattern into a box, in database units
proc fence {name pattern x1 y1 x2 y2 {enclosed 0}} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    if {![dict size $members]} {
        error "floorplan: no cells match $pattern"
    }
    if {$enclosed} {
        set members [add_enclosed $members]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    dict for {member inst} $members {
        $group addInst $inst
    }
    puts "floorplan: [dict size $members] cells in $name"
}

# Give each gate that synthesis left without a unit's name to the unit that most of its
# neighbours belong to, in a few rounds, and add those of the fenced unit. Nets of more
# than 16 pins (clocks, resets, enables) are left out of the count.
proc add_enclosed {members} {
    set unit_of {}
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^_\d+_$} $name]} {
            lappend gates $inst
        } elseif {[regexp {^([^.]+)\.} $name -> unit]} {
            dict set unit_of $name $unit
        }
    }
    set neighbours {}
    foreach inst $gates {
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne [$inst getName]} {
                    lappend names $other_name
                }
            }
        }
        dict set neighbours [$inst getName] $names
    }
    for {set round 0} {$round < 6} {incr round} {
        set changed 0
        dict for {name names} $neighbours {
            set votes {}
            foreach other $names {
                if {[dict exists $unit_of $other]} {
                    dict incr votes [dict get $unit_of $other]
                }
            }
            set best ""
            set most 0
            dict for {unit count} $votes {
                if {$count > $most} {
                    set best $unit
                    set most $count
                }
            }
            if {$best ne "" && (![dict exists $unit_of $name] || [dict get $unit_of $name] ne $best)} {
                dict set unit_of $name $best
                incr changed
            }
        }
        if {!$changed} {
            break
        }
    }
    set unit [dict get $unit_of [lindex [dict keys $members] 0]]
    set block [ord::get_db_block]
    dict for {name names} $neighbours {
        if {[dict exists $unit_of $name] && [dict get $unit_of $name] eq $unit} {
            dict set members $name [$block findInst $name]
        }
    }
    return $members
}

# Keep each slice's spine port registers in the lane beside its pins, so that only
# the short hop across the boundary is a half-cycle path. The lane takes its unnamed
# gates too, such as the inverters between its falling- and rising-edge registers.
# Left outside, they were placed in the lane beside a burst buffer, where no spare
# cluster clear of the fences fits within reach.
set lane_dbu [ord::microns_to_dbu $port_lane]
foreach inst $slices {
    set stripe [stripe_of $inst]
    set box [$inst getBBox]
    if {$stripe % 2 == 0} {
        set x1 [$box xMax]
        set x2 [expr {$x1 + $lane_dbu}]
    } else {
        set x2 [$box xMin]
        set x1 [expr {$x2 - $lane_dbu}]
    }
    fence port_lane$stripe "^u_port${stripe}\\." $x1 [$box yMin] $x2 [$box yMax] 1
}

# Keep the synchronizer that gates the ready and valid outputs at the middle of the
# spine, halfway between the pixel streams' north edge and the AXI master's south edge
set middle_x [ord::microns_to_dbu $centre_x]
set middle_y [ord::microns_to_dbu [expr {$die_height / 2.0}]]
set reach [ord::microns_to_dbu 5.0]
fence port_reset {^u_core_port_reset\.} [expr {$middle_x - $reach}] [expr {$middle_y - $reach}] \
    [expr {$middle_x + $reach}] [expr {$middle_y + $reach}]

# Keep the register file in the south band under the east slices, beside the AHB pins
# and hclk, so that the hclk tree stays short. Left to the placer it went about 225 um
# from the pin in run t33.
set um [ord::microns_to_dbu 1.0]
fence registers {^u_regs\.} [expr {round($registers_x1 * $um)}] [expr {round($margin * $um)}] \
    [expr {round($registers_x2 * $um)}] [expr {round($south_y * $um)}] 1

write_db $::env(TOP_BUILD)/floorplan.odb
report_design_area
