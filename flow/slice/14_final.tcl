# Slice final layout

source flow/common/setup.tcl
open_clocked_stage 13_fill

# Lay the rows across the whole core again, under the SRAM column too
# The rows were cut around the column for the taps, the grid and placement, but a DEF reader takes
# the rows for the core, and cut rows would leave the SRAMs outside it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_specs {}
foreach row [$block getRows] {
    set site [$row getSite]
    dict set row_specs [lindex [$row getOrigin] 1] [$row getOrient]
    odb::dbRow_destroy $row
}
set sites [expr {[$core dx] / [$site getWidth]}]
set index 0
foreach y [lsort -integer [dict keys $row_specs]] {
    odb::dbRow_create $block ROW_$index $site [$core xMin] $y [dict get $row_specs $y] HORIZONTAL $sites [$site getWidth]
    incr index
}

# Check the filled layout against the router's rules
drt::check_drc -output_file $design_dir/14_final.drc.rpt

# Write the layout before extraction, which drops the router's patches
write_db $design_dir/final.odb
write_def $design_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $design_dir/final.v

# Extract and time the routed slice
set_extraction_rules_file $::env(RC_RULES)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $design_dir/final.spef
read_spef $design_dir/final.spef
report_checks -path_delay max -corner slow -digits 1 > $design_dir/final.setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $design_dir/final.hold.rpt

# Report the clock tree
source flow/common/clock.tcl
report_sink_latency $design_dir/final.clock.rpt

# Trace the scan chains
source flow/common/scan.tcl
report_chains scan_in scan_out 4 $design_dir/final.scan.rpt

# Report shift mode, then return to mission mode for the stage's figures
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_stage $design_dir/final.shift.rpt
read_constraints
set_propagated_clock [all_clocks]

save_stage 14_final

# Add the figures that CI holds the layout to
source flow/checks/gate.tcl
report_gate $design_dir/14_final.rpt $design_dir/14_final.drc.rpt
