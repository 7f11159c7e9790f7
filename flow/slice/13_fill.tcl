# Slice fill

source flow/common/setup.tcl
open_clocked_stage 12_detail_route

# Fill the gaps in the rows with decap where it fits and with fillers elsewhere, each of its own threshold
filler_placement {DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 13_fill global_routing
