# Mattagami-FBC top level, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 25,000 cells of the spine
cells = 50000

# Longest bound on a clock-domain crossing or an asynchronous input
[timing]
max_delay_ns = 0.8

# Core clock in mission mode, 1.25 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# AHB-Lite fabric clock in mission mode
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Both clocks in scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Pixel streams from the GPU render output, a far neighbour
[[timing.port]]
name = ["pix*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4 write master: channel outputs, ready and response inputs
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AHB-Lite slave and its interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift, from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets and test controls in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Static drop: the top's share of the 2% a rail
[limits]
ir_drop_pct = 1.5

# The top routes to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate at 1.25 GHz (estimate, 12.5% above that at 1.11 GHz)
[power]
macro_mw.fakeram7_64x256 = 3.375

# Sustained workload at 2:1: 16 pixels and one 256-bit write beat a cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 16.0

[[goal]]
figure = "bench_write_bits_per_cycle"
min = 256.0

# Top outline, with each slice's SRAMs in two columns, so that the slices are
# shorter and wider and the top nearly square
[[goal]]
figure = "die_area_um2"
max = 90000
