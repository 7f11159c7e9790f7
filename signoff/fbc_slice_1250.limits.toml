# Mattagami-FBC slice partition, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 65,000 cells of one slice
cells = 130000

# Core clock in mission mode, 1.25 GHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The slice's share of the 2% static drop a rail
[limits]
ir_drop_pct = 0.5

# Slices route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full rate at 1.25 GHz (estimates, 12.5% above those at 1.11 GHz)
[power]
macro_mw.fakeram_256x128 = 2.8125
macro_mw.fakeram_256x64 = 1.6875

# Outline at RTL freeze: 3,774 um2 of cells and 4,213 um2 of SRAM at 66% utilization
[[goal]]
figure = "die_area_um2"
max = 12900
