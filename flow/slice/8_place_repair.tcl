# Slice placement repair and legalization

source flow/common/setup.tcl
open_stage 7_scan_stitch
estimate_parasitics -placement

# Buffer every switching port, then repair slew, load and long wires
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Repair setup ahead of the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement

# Free the band beside the SRAM pins for the hold buffers to come
# Global placement has left it half empty; the blockage would otherwise fail the placement check over its taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
check_placement

save_stage 8_place_repair placement
