# Sign-off of the top level, calypso_kvc, with kv_core as a hardened block
# The bumps' feed points follow the die, so the grid step writes them beside the layout.
include = ["signoff/calypso_kvc.limits.toml", "build/calypso_kvc/power_sources.toml"]
design = "design.json"

[files]
synth = "build/calypso_kvc/synth.v"
def = "build/calypso_kvc/6_final.def"
gds = "build/calypso_kvc/6_final.gds"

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
gds = "build/kv_core/6_final.gds"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement, so the RTL ties scan_out[38:32] low"
