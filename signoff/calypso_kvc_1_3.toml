# Sign-off of release 1.3: the top after the metal-only ECO that adds STATUS.REFUSED on release 1.2's spare
# cells, with kv_core as the same hardened block as in release 1.2. The design is the patched copy of the tree
# that make writes under build/eco.
include = ["signoff/calypso_kvc.limits.toml", "signoff/calypso_kvc.power.toml", "signoff/faults_mutants.toml",
    "signoff/faults_checks_1_3.toml", "signoff/faults_refused.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/calypso_kvc/synth.v"
def = "build/eco/calypso_kvc/9_refused.def"
gds = "build/eco/calypso_kvc/9_refused.gds"

[[mode]]
name = "func"
sdc = ["constraints/calypso_kvc.func.sdc"]

[[mode]]
name = "kvoff"
sdc = ["constraints/calypso_kvc.kvoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/calypso_kvc.shift.sdc"]

[[macro]]
name = "kv_core"
lef = "build/kv_core/kv_core.lef"
gds = "build/kv_core/8_eco.gds"
lib = { slow = "build/kv_core/kv_core_ss.lib", typical = "build/kv_core/kv_core_tt.lib", fast = "build/kv_core/kv_core_ff.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# Memories inside kv_core; the kit ships no simulation model of these two.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# The descriptor's bits 63 to 37 are zero, and APB registers are words, as the interface specifies.
[[allow]]
what = "constant_output"
names = [
    "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]",
    "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]",
    "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]",
    "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
    "desc_data[61]", "desc_data[62]", "desc_data[63]"
]
reason = "the descriptor's bits 63 to 37 are defined as zero"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits [1:0] are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement, so the RTL ties scan_out[38:32] low"

# APB bridge: a four-phase handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack", "u_apb.clk_ready"]
reason = "the handshake flags and the clk side's ready flag each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "the access is held in pclk registers from the request until the acknowledge is seen, and the clk side reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rsp_rdata", "u_apb.rsp_err"]
to = ["u_apb.rdata_q", "u_apb.err_q"]
reason = "the response is held in clk registers while the acknowledge is high, and pclk takes it only behind the synchronized acknowledge"

# kv_core drives these fields constant, so the clamps pass a fixed value and nothing crosses.
[[crossing]]
scheme = "static"
from = ["u_core.m_axi_wstrb", "u_core.m_axi_awsize", "u_core.m_axi_awburst"]
to = ["m_axi_wstrb", "m_axi_awsize", "m_axi_awburst"]
reason = "kv_core ties these AXI fields (INCR bursts of full beats), and its timing view gives them no clock"

# The bump feed points are written by the top's grid step and committed, so that a clean checkout can read
# this configuration before any layout exists; this holds the copy to the build.
[[rebuilt]]
committed = "signoff/calypso_kvc.power.toml"
built = "build/calypso_kvc/power_sources.toml"

# A metal-only change: every cell of release 1.2 stays as it was, where it was, and the pins and outline with
# them. Each layer listed here must keep its wires and vias; the ECO rewires the spares on the others.
# The start is release 1.2's routed top. Sign-off holds every layer that [frozen] lists unchanged, so the list
# names the masks that the ECO keeps, V0 and V4 to V9 with M5 to M9, and the ECO changes M1 to M4 with V1 to V3.
[frozen]
start = "build/calypso_kvc/8_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is a metal-only revision of release 1.2 on M1 to M4 and V1 to V3, which keeps every cell and fill cell, the pins, the outline and every wire and via from V4 up"

# The ECO's own targets. No cell is added, removed, resized or moved, since the new bit is made of spare cells
# that are already placed. The nets rerouted are bounded by the patch. Its next state of the flag and its read
# bit map onto seven spare cells, whose seven outputs are new nets. Their inputs tap eleven nets of release 1.2
# (bus_ack, bus_err, the status write, bus_wdata[11], the reset, the clock leaf, the scan enable and scan input,
# bus_write, hit_status and the old read bit, which also leaves the capture mux). The two clusters' four tie nets
# lose pins. That makes 22.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22
