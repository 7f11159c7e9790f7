# Libraries, design and modes of a stage

source $::env(LAYOUT_HOOKS)
source flow/common/spares.tcl

# Spare flops by fence: the port lanes' registers work on the falling edge
set spare_flops {port_lane0 SDFLx1 port_lane1 SDFLx1 port_lane2 SDFLx1 port_lane3 SDFLx1}

define_corners slow fast
foreach library $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $library
}

# Start from the netlist at the floorplan, from the last stage after it
if {$::env(TOP_FROM) eq "netlist"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(TOP_NETLIST)
    link_design mattagami_fbc
} else {
    read_db $::env(TOP_FROM)
}

# Time both modes at both corners, with port budgets from the tree once it is built
set ::clock_tree_built [expr {[info exists ::env(TOP_TREE)] && $::env(TOP_TREE)}]
read_sdc -mode func $::env(TOP_FUNC_SDC)
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(TOP_SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(TOP_FAST_LIBS)
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

# Free the delay cells for hold repair alone. Each input against the mean clock arrival
# needs about 50 ps of hold (the 5 % derates on 500 ps of latency at both ends), which
# takes one delay cell or four or five buffers.
reserve_hold_cells

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
