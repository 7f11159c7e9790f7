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

# Spine width: a lane of port registers beside each slice, one column of burst-buffer
# SRAMs at the centre and a strip on each side of it for the buffers' SRAM logic, the
# merge and the W path
set port_lane 4.32
set strip_width 16.2
set spine_width [on_sites [expr {2 * ($port_lane + $strip_width) + $buffer_width}]]

# Heights: south band, two slices with the channel between them. The south band is a
# whole number of strap pitches (5.4 um), so that the slices' edges keep clear of the
# spine's M6 straps. The stream register slices sit in the spine's north end under their
# pins, so no band is kept above the north slices.
set south_band 16.2
set north_band 0.0
set channel 8.1
set margin 1.08
set core_width [on_sites [expr {2 * $slice_width + $spine_width}]]
set core_height [on_rows [expr {$south_band + 2 * $slice_height + $channel + $north_band}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts "floorplan: die $die_width x $die_height um, spine $spine_width um, slice $slice_width x $slice_height um"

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

# Burst buffers in one column at the centre of the spine, stacked from the south band
# up with the north slices' buffers on top. Each faces its own slice's side, so that
# the strips take turns beside the SRAM pins and no write path crosses the column.
set spine_x [expr {$margin + $slice_width}]
set centre_x [expr {$margin + $core_width / 2.0}]
set column_x [on_sites [expr {$centre_x - $buffer_width / 2.0}]]
set buffer_pitch [expr {ceil($buffer_height / 0.27 - 1e-6) * 0.27}]
foreach inst $buffers {
    set stripe [stripe_of $inst]
    set y [on_rows [expr {$south_y + (3 - $stripe) * $buffer_pitch}]]
    set orientation [expr {$stripe % 2 == 0 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Taps, with rows kept off the macros' edges. The vertical halo covers the channel
# between the slices of a side, which is left to routing.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y [expr {$channel / 2.0 + 0.27}]

# Pixel streams on the north edge over the spine, one quarter of it each between the
# port lanes, the south slices' streams in the middle two since they run down the spine
set spine_end [expr {$spine_x + $spine_width}]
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
# the AHB slave and hclk to the east, test and reset to the west
place_pin -pin_name core_clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region bottom:[expr {$spine_x + 1.0}]-[expr {$spine_end - 1.0}]
set_io_pin_constraint -pin_names [get_ports {ahb_* irq hclk hresetn}] -region bottom:[expr {$spine_end + 2.0}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode core_rst_n}] -region bottom:2.0-[expr {$spine_x - 2.0}]
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -exclude bottom:[expr {$centre_x - 1.0}]-[expr {$centre_x + 1.0}]

# Swap in the scan flops now that the floorplan stands
source $::env(TOP_FLOW)/scan_swap.tcl

# Fence the cells whose names match a pattern into a box, in database units
proc fence {name pattern x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set members [lsearch -all -inline -regexp [lmap cell [$block getInsts] { $cell getName }] $pattern]
    if {![llength $members]} {
        error "floorplan: no cells match $pattern"
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    puts "floorplan: [llength $members] cells in $name"
}

# Keep each slice's spine port registers in the lane beside its pins, so that only
# the short hop across the boundary is a half-cycle path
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
    fence port_lane$stripe "^u_port${stripe}\\." $x1 [$box yMin] $x2 [$box yMax]
}

# Keep the synchronizer that gates the ready and valid outputs at the middle of the
# spine, halfway between the pixel streams' north edge and the AXI master's south edge
set middle_x [ord::microns_to_dbu $centre_x]
set middle_y [ord::microns_to_dbu [expr {$die_height / 2.0}]]
set reach [ord::microns_to_dbu 5.0]
fence port_reset {^u_core_port_reset\.} [expr {$middle_x - $reach}] [expr {$middle_y - $reach}] \
    [expr {$middle_x + $reach}] [expr {$middle_y + $reach}]

write_db $::env(TOP_BUILD)/floorplan.odb
report_design_area
