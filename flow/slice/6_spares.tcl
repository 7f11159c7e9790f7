# Slice spare cells

source flow/common/setup.tcl
open_stage 5_global_place

# Spread the spares over the placed logic and fix them ahead of legalization.
# From global placement to the routed layout the cells grew by 7.8 % in release 1.3.
insert_spares 1.078 {} {}
write_spare_record $design_dir/spares.txt

save_stage 6_spares placement
