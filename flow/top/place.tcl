# Placement

source $::env(TOP_FLOW)/read.tcl
source $::env(TOP_FLOW)/report.tcl

# Place once, then stitch the chains by where their flops landed
global_placement -timing_driven -density 0.65

# Spread the spares over the placed logic and fix them ahead of the incremental placement.
# From here to the routed layout the cells grew by 17.9 % in release 1.3. The register
# file's fence gets at least three clusters, and the port lanes falling-edge flops.
insert_spares 1.179 {registers 3} $spare_flops
write_spare_record $::env(TOP_BUILD)/spares.txt

source $::env(TOP_FLOW)/scan_stitch.tcl
global_placement -timing_driven -incremental -density 0.65

# Port buffers, and a buffer tree for scan_en, which case analysis would leave alone
estimate_parasitics -placement
buffer_ports
repair_design_with_case_ports

# Reach the port and repair buffers with spares too. In trial t57 the buffers of the test
# and reset inputs under the west slices lay up to 75 um from a cluster.
keep_spares $::env(TOP_BUILD)/spares.txt
cover_spares $spare_flops
write_spare_record $::env(TOP_BUILD)/spares.txt

# Keep every port's own buffer. Timing repair would otherwise take out the buffer of
# a port whose path is short of setup, and leave the port on a logic gate.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers kept"

detailed_placement
improve_placement
check_placement

keep_spares $::env(TOP_BUILD)/spares.txt
estimate_parasitics -placement
report_stage place
write_db $::env(TOP_BUILD)/place.odb
write_def $::env(TOP_BUILD)/placed.def
