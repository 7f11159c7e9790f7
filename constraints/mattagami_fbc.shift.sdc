# Mattagami-FBC top, scan shift

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on, which opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# Tester ports on core_clk
set core_inputs [get_ports {pix*_tdata[*] pix*_tvalid pix*_tlast pix*_tuser
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]
    core_rst_n scan_en test_mode}]
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
}
set core_outputs [get_ports {pix*_tready m_axi_awaddr[*] m_axi_awlen[*] m_axi_awvalid
    m_axi_wdata[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Tester ports on hclk, with chain 29 (bit 0 of htrans drives nothing)
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[1] ahb_hwrite ahb_hwdata[*]
    ahb_hready hresetn scan_in[29]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[29]}]
set_input_delay {*}$fabric_edge -max 4000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 4000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# Clock-domain crossings
# The tester drives the two clocks on their own channels with no fixed phase, and no
# chain crosses between them, so the functional crossings keep the mission-mode bound
# without a hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
