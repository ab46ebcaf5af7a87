# Sign-off of the top level, calypso_kvc, with kv_core as a hardened block
# The bumps' feed points follow the die, so the grid step writes them beside the layout.
include = ["signoff/calypso_kvc.limits.toml", "signoff/calypso_kvc.power.toml", "signoff/faults_mutants.toml",
    "signoff/faults_checks.toml"]
design = "design.json"

[files]
synth = "build/calypso_kvc/synth.v"
def = "build/calypso_kvc/8_eco.def"
gds = "build/calypso_kvc/8_eco.gds"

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
# kv_core counts with its own run at this grade; the 1.2 GHz run beside it is another report of the same block
report = "build/signoff/kv_core/report.json"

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

# Power at the workload and the timing margins of release 1.4 (specification, Power at the workload)
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
