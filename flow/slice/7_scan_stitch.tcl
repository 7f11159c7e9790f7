# Slice scan chains

source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage 6_spares

# Stitch four chains by location and report their lengths
set chains [stitch_chains scan_in scan_out 4]
set file [open $design_dir/scan_chains.rpt w]
puts $file "chain  flops  output cell"
set chain 0
foreach entry $chains {
    lassign $entry length kind
    puts $file [format "%5d  %5d  %s" $chain $length $kind]
    incr chain
}
close $file

# Give the scan enable its own buffer tree
buffer_net_by_location scan_en BUFx4_ASAP7_75t_L 24

save_stage 7_scan_stitch placement
