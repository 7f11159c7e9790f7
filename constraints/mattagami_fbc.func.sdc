# Mattagami-FBC top, mission mode

# Clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The burst-buffer SRAMs have only a typical view, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold scan shift and test mode off, as in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Slice outputs that the code format holds constant
# Every code length is 9 or 41 plus a multiple of 16 and at most 121, and the width
# field is at most 7, so these bits never change. The slices tie them, and their
# timing views give them no arc.
set_case_analysis 1 [get_pins {u_slice*/pk_bits[0] u_slice*/pk_bits[3]}]

# The other constant bits of the code length and of the width field, as above
set_case_analysis 0 [get_pins {u_slice*/pk_bits[1] u_slice*/pk_bits[2] u_slice*/pk_bits[7] u_slice*/pk_code[8]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# Pixel streams
set pixel_inputs [get_ports {pix*_tdata[*] pix*_tvalid pix*_tlast pix*_tuser}]
set_input_delay {*}$core_edge -max 405 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 405 [get_ports pix*_tready]
set_output_delay {*}$core_edge -min 0 [get_ports pix*_tready]

# AXI4 write master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awvalid m_axi_wdata[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core_edge -max 360 $axi_inputs
set_input_delay {*}$core_edge -min 0 $axi_inputs
set_output_delay {*}$core_edge -max 450 $axi_outputs
set_output_delay {*}$core_edge -min 0 $axi_outputs

# AHB-Lite slave and interrupt
# The slave tells a transfer by bit 1 of htrans alone, so bit 0 drives nothing and gets no budget
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[1] ahb_hwrite ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Resets
# Both resets are asynchronous and each is synchronized in its own domain, so they
# are bounded to the synchronizers without a hold check. No path from the ports runs
# on past the synchronizers, because the stages' clear arcs are not timed and with
# test_mode at 0 each bypass cell passes only its second stage.
set reset_ports [get_ports {core_rst_n hresetn}]
set_max_delay 900 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# HREADYOUT rises as hresetn falls, whatever the register file holds. By the release the
# held-transfer flops have cleared, so the path carries no edge that the fabric samples.
# The testbench checks HREADYOUT at every release of hresetn.
set_false_path -from [get_ports hresetn] -to [get_ports ahb_hreadyout]

# Clock-domain crossings
# The configuration handshake and the status and event synchronizers join the two
# asynchronous clocks. The bound keeps the skew between the bits of a Gray count and of
# the held configuration under one core_clk period, and hold has no meaning there.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan ports
# The chains shift only in shift mode and carry nothing here. The ports get 100 ps
# outside the block, so that the rest of the period is left for the wires across
# the die to and from the north slices (about 360 ps of buffers from the south edge).
# Chains 27 and 28 hold the falling-edge port registers, so their ports count from the
# falling edge. Chain 29 holds the hclk registers.
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend scan_core_inputs [get_ports scan_in[$chain]]
    lappend scan_core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_edge -max 100 $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max 100 $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set scan_fall_inputs [get_ports {scan_in[27] scan_in[28]}]
set scan_fall_outputs [get_ports {scan_out[27] scan_out[28]}]
set_input_delay {*}$core_edge -clock_fall -max 100 $scan_fall_inputs
set_input_delay {*}$core_edge -clock_fall -min 0 $scan_fall_inputs
set_output_delay {*}$core_edge -clock_fall -max 100 $scan_fall_outputs
set_output_delay {*}$core_edge -clock_fall -min 0 $scan_fall_outputs
set_input_delay {*}$fabric_edge -max 100 [get_ports scan_in[29]]
set_input_delay {*}$fabric_edge -min 0 [get_ports scan_in[29]]
set_output_delay {*}$fabric_edge -max 100 [get_ports scan_out[29]]
set_output_delay {*}$fabric_edge -min 0 [get_ports scan_out[29]]
