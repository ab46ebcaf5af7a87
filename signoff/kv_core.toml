# Sign-off of kv_core, the switched partition
include = "signoff/kv_core.limits.toml"
design = "designs/kv_core.json"

[files]
synth = "build/kv_core/synth.v"
def = "build/kv_core/8_eco.def"
gds = "build/kv_core/8_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/kv_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kv_core.shift.sdc"]

# The kit ships no simulation model of these two memories.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# Egress writes whole 32-byte beats in incrementing bursts, so these AXI fields are fixed by the RTL.
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every write is an INCR burst of full 32-byte beats with all strobes set"

# For a write that is not exclusive, OKAY and EXOKAY are both success; only bresp[1] tells an error.
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "egress reads only bresp[1], which marks SLVERR and DECERR"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# Port budgets, derived from the top's: its own budget at the block's ports plus what the top spends between
# those ports and kv_core's (port buffers, clamps and the band's wires); the interface to the top's paging,
# sequencer and registers shares the period between the levels.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["pg_*", "seq_*", "cfg_*", "st_*", "kv_idle", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The top's page table and free list, which the top-level bench around kv_core needs.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]
