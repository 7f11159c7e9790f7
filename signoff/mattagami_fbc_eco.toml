# Top-level sign-off of release 1.4.1: the ID register as a metal-only change on release 1.4
name = "mattagami_fbc_eco"
include = "signoff/mattagami_fbc.limits.toml"
design = "designs/mattagami_fbc_eco.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mattagami_fbc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mattagami_fbc.shift.sdc"]

# Hardened slice, placed four times
[[macro]]
name = "fbc_slice"
lef = "build/fbc_slice/fbc_slice.lef"
gds = "build/fbc_slice/final.gds"
lib = { slow = "build/fbc_slice/fbc_slice_slow.lib", fast = "build/fbc_slice/fbc_slice_fast.lib", typical = "build/fbc_slice/fbc_slice_typ.lib" }

# SRAMs, with the project's overwriting models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is synchronized in its own domain"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite slave without error responses
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the register file never answers with an error"

# Status, acknowledge, request and event counts between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.core_cfg_valid", "u_regs.core_quiet", "u_regs.enable_level", "u_regs.error_count[*].u_count.gray_q", "u_regs.request", "u_regs.u_axi_count.gray_q", "u_regs.u_core_sync.stage2[0]", "u_regs.u_frame_count.gray_q"]
reason = "single-bit levels of the four-phase handshake and the status, and Gray counts that change one bit a core cycle, each into a two-stage synchronizer"

# The core's alive flag, which is the core reset seen from hclk
[[crossing]]
scheme = "reset"
from = ["u_regs.core_alive"]
reason = "it follows the core reset and reaches hclk only through a two-stage synchronizer"

# Configuration shadow, held while the request is raised
[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow"]
to = ["u_regs.cfg_base", "u_regs.cfg_height", "u_regs.cfg_rate", "u_regs.cfg_tiles", "u_regs.cfg_weights"]
reason = "the shadow holds still from before the request rises until the acknowledge has fallen, and the core loads it through a clock gate enabled by the synchronized request"

# AXI address bits that alignment fixes
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every burst starts on a 32-byte beat and has at most four beats, so the low five address bits and the top six length bits are always 0"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are both transfers and IDLE and BUSY both are not, so only HTRANS[1] is decoded"

# Scan ports in mission mode: held by case analysis; 0.1 ns outside leaves the rest of the period to the wires to the north slices
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The change keeps release 1.4's cells, clock tree, pins and outline. M5 to M9 and their
# vias keep their masks; the changed nets are routed on M1 to M4, and the grid's rails and
# every cell pin lie on M1, so M1 to M4 and their vias are left out.
[frozen]
start = "build/mattagami_fbc/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The mapping's 28 nets and the 3 tie-low nets that its pins leave
[[goal]]
figure = "nets_rerouted"
max = 31
