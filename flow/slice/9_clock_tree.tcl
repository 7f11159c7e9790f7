# Slice clock tree

source flow/common/setup.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
open_stage 8_place_repair
estimate_parasitics -placement

# Take the SRAM clock pins off the clock before the tree
# The tree builder would put them on a macro tree of their own; they are hung on the register tree below.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Build the register tree from LVT buffers
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf
restitch_by_clock_leaf scan_in 4

# Clock each SRAM ahead of the registers that drive it
# The SRAMs' views ask 50 ps of hold, against some 34 ps of clock-to-output at FF, so the early clock
# keeps hold buffers off many of their inputs. An aim of 30 ps ended 30 to 80 ps ahead and cost the
# write paths; the skew limit of 60 ps inside the slice leaves room for about 10. Each SRAM gets a
# buffer of its own, hung where no register shares the net: hung straight on leaf nets, their 25 fF
# clock pins made those nets' registers up to 50 ps late.
set sram_clocks [lmap sram $srams { $sram findITerm clk }]
hang_macros $sram_clocks 10.0

# Legalize the tree's cells
detailed_placement
check_placement

report_sink_latency $design_dir/9_clock_tree.clock.rpt
save_stage 9_clock_tree placement
