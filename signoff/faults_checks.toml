# Faults planted by sign-off: a bad input for each check of ours, with the check that must fail on it
# Each command runs its check on the copied build as it stands and remakes no layout stage.

# hand-off views
[[fault]]
name = "handoff_lef_kv_supply_on_m8"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=kv_supply_on_m8 DATABASE=build/calypso_kvc/8_eco.odb"
command = "make check-handoff-lef"
says = "has no pin VDD_KV on M9"
needs = ["build/calypso_kvc/8_eco.odb", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "handoff_lib_escaped_port"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=escaped_scan_out DATABASE=build/calypso_kvc/8_eco.odb"
command = "make check-handoff-lib"
says = "lacks 1 port(s): {scan_out[38]}"
needs = ["build/calypso_kvc/8_eco.odb", "build/calypso_kvc/8_eco.spef", "build/kv_core/kv_core_ss.lib"]

# floorplan and scan of the placed levels
[[fault]]
name = "floorplan_cell_in_memory_halo"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=cell_in_memory_halo DATABASE=build/kv_core/4_place.odb"
command = "make -o build/kv_core/4_place.odb check-kv_core"
says = "FAIL: keep-outs round the macros: 1 cells inside"
needs = ["build/kv_core/4_place.odb"]

[[fault]]
name = "floorplan_clock_gate_far"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=clock_gate_far DATABASE=build/calypso_kvc/4_place.odb"
command = "make -o build/calypso_kvc/4_place.odb check-calypso_kvc"
says = "FAIL: KV clock gate u_kv_cg.u_icg within 5 um of kv_core's clock pin"
needs = ["build/calypso_kvc/4_place.odb", "build/kv_core/kv_core_ss.lib"]

# hold buffers by class; the budget is judged in make signoff's own run, and this fault only the class walk
[[fault]]
name = "hold_classes_renamed_buffers"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=hold_buffers_renamed DATABASE=build/kv_core/8_eco.odb"
command = "make -B -o build/kv_core/8_eco.odb -o build/calypso_kvc/8_eco.odb -o build/kv_core/kv_core_ff.lib hold-classes HOLD_BUDGET=100000"
says = "no hold buffers in kv_core"
needs = ["build/kv_core/8_eco.odb", "build/kv_core/8_eco.spef", "build/calypso_kvc/8_eco.odb",
    "build/calypso_kvc/8_eco.spef", "build/kv_core/kv_core_ss.lib", "build/kv_core/kv_core_ff.lib"]

# checks on the final netlists, DEFs and parasitics
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/calypso_kvc/scan_chains.txt 33"
command = "make check-scan SCAN_TOP_NETLIST=build/calypso_kvc/8_eco.v SCAN_KV_NETLIST=build/kv_core/8_eco.v"
says = "check-scan: FAIL"
needs = ["build/calypso_kvc/8_eco.v", "build/kv_core/8_eco.v"]

[[fault]]
name = "xprop_desc_valid_reset"
patch = "tests/faults/desc_valid_reset.patch"
command = "make check-xprop XPROP_NETLISTS="
says = "check-xprop: FAIL"

[[fault]]
name = "powerdown_clamps_open"
build = "python3 tests/faults/clamp_inverter_tied.py build/calypso_kvc/8_eco.v"
command = "make check-powerdown-5 POWERDOWN_TOP_NETLIST=build/calypso_kvc/8_eco.v POWERDOWN_KV_NETLIST=build/kv_core/8_eco.v"
says = "POWERDOWN FAIL"
needs = ["build/calypso_kvc/8_eco.v", "build/kv_core/8_eco.v"]

[[fault]]
name = "gating_memory_gate_stuck_on"
build = "python3 tests/faults/memory_gate_stuck_on.py build/calypso_kvc/8_eco.v u_paging.u_free.u_ram0.u_ram"
command = "make check-gating"
says = "u_paging.u_free.u_ram0.u_ram has clock edges without an access"
needs = ["build/calypso_kvc/8_eco.v", "build/kv_core/8_eco.v"]

[[fault]]
name = "slvt_all_rvt_swapped"
build = "python3 tests/faults/rvt_to_slvt.py build/kv_core/8_eco.def"
command = "make check-slvt SLVT_DEFS='build/kv_core/8_eco.def build/calypso_kvc/8_eco.def'"
says = "check-slvt: FAIL (SLVT"
needs = ["build/kv_core/8_eco.def", "build/calypso_kvc/8_eco.def"]

[[fault]]
name = "flat_clock_pin_resistance"
build = "python3 tests/faults/clock_pin_resistance.py build/calypso_kvc/8_eco.spef"
command = "make check-flat-layout FLAT_MODES=kvoff FLAT_CORNERS=SS"
says = "FLAT FAIL: kvoff SS"
needs = ["build/calypso_kvc/8_eco.v", "build/kv_core/8_eco.v", "build/calypso_kvc/8_eco.spef", "build/kv_core/8_eco.spef"]

# kv_core's budget lookup by bit: one bit of a bus with budgets for each bit is cut to 1 ps, so exactly that port
# must come out beyond its budget
[[fault]]
name = "flat_bit_budget_cut"
build = "python3 tests/faults/tight_bit_budget.py constraints/kv_core.budgets.csv constraints/kv_core.budgets.csv cfg_pool_base[31]"
command = "make check-flat-layout FLAT_MODES=func FLAT_CORNERS=SS"
says = "FLAT FAIL: func SS: 1 ports of kv_core beyond the budgets it was signed off against"
needs = ["build/calypso_kvc/8_eco.v", "build/kv_core/8_eco.v", "build/calypso_kvc/8_eco.spef", "build/kv_core/8_eco.spef"]

# further hand-off views
[[fault]]
name = "handoff_gds_kv_core_empty"
build = "python3 tests/faults/kv_core_emptied.py build/calypso_kvc/8_eco.gds"
command = "python3 flow/check_gds.py build/calypso_kvc/8_eco.gds calypso_kvc build/kv_core/8_eco.gds kv_core 'fakeram7_.*'"
says = "GDS FAIL"
needs = ["build/calypso_kvc/8_eco.gds", "build/kv_core/8_eco.gds"]

[[fault]]
name = "handoff_upf_power_domain_misnamed"
patch = "tests/faults/power_domain_misnamed.patch"
command = "make check-handoff-upf"
says = "instance u_cor of PD_KV"
needs = ["build/calypso_kvc/8_eco.odb", "build/calypso_kvc/8_eco.v", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "handoff_sdc_netlist_port_renamed"
build = "python3 tests/faults/netlist_port_renamed.py build/calypso_kvc/8_eco.v in_last in_end"
command = "make check-handoff-sdc"
says = "does not read back the same on the netlist"
needs = ["build/calypso_kvc/8_eco.odb", "build/calypso_kvc/8_eco.v", "build/calypso_kvc/8_eco.spef",
    "build/kv_core/kv_core_ss.lib"]

# spare cells
[[fault]]
name = "spares_half_the_clusters"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=spare_clusters_halved DATABASE=build/kv_core/8_eco.odb"
command = "make check-spares"
says = "registers further than 25.0 um from a cluster"
needs = ["build/kv_core/8_eco.odb", "build/calypso_kvc/8_eco.odb", "build/kv_core/kv_core_ss.lib"]

# the top's pins must stay release 1.1's: one pin moved two tracks
[[fault]]
name = "lef_1_1_pin_moved"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=pin_moved DATABASE=build/calypso_kvc/8_eco.odb"
command = "make check-lef-1.1 HANDOFF=build/checks/lef_1_1"
says = "is not release 1.1's"
needs = ["build/calypso_kvc/8_eco.odb"]
