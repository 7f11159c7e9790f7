# Power grid ECO

source $::env(TOP_FLOW)/read.tcl

# Add M8 and M9 straps halfway between those of the grid, so that the mesh over each
# slice's M7 risers is twice as dense. With the first mesh alone the slices, 34 mW each,
# reached 1.51 % of static drop (run t37). No signal runs above M7, so the routed layout
# stays as it is. A denser mesh laid with the grid (run t39) changed the route below it
# and every repair after it.
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 7.05 -extend_to_boundary
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 7.05 -extend_to_boundary
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

keep_spares $::env(TOP_BUILD)/spares.txt
write_db $::env(TOP_BUILD)/power_eco.odb
