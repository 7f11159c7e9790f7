# Slice repair behind the clock tree

source flow/common/setup.tcl

# Read the constraints again, so that port budgets count from the registers' mean clock arrival
open_clocked_stage 9_clock_tree
estimate_parasitics -placement

# Repair setup and hold at both corners in mission mode
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Repair hold on the scan chains in shift mode, then return to mission mode
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
read_constraints
set_propagated_clock [all_clocks]

# Legalize the new cells
detailed_placement
check_placement

# Write the placed layout for the early sign-off
write_def $design_dir/placed.def
save_stage 10_post_tree placement
