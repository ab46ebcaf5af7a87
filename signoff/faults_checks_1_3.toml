# Faults planted by sign-off of release 1.3: a bad input for each check of ours that reads the ECO's database,
# netlist, parasitics or GDS. The checks of kv_core and of the RTL are planted by the top's own configuration.
# The ECO's database is named as old wherever a target depends on it, so that no fault makes the ECO again.

# hand-off views
[[fault]]
name = "eco_handoff_lef_kv_supply_on_m8"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=kv_supply_on_m8 DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make check-handoff-lef TOP_FINAL=build/eco/calypso_kvc/9_refused"
says = "has no pin VDD_KV on M9"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "eco_handoff_lib_escaped_port"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=escaped_scan_out DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make check-handoff-lib TOP_FINAL=build/eco/calypso_kvc/9_refused"
says = "lacks 1 port(s): {scan_out[38]}"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/eco/calypso_kvc/9_refused.spef", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "eco_handoff_gds_kv_core_empty"
build = "python3 tests/faults/kv_core_emptied.py build/eco/calypso_kvc/9_refused.gds"
command = "python3 flow/check_gds.py build/eco/calypso_kvc/9_refused.gds calypso_kvc build/kv_core/8_eco.gds kv_core 'fakeram7_.*'"
says = "GDS FAIL"
needs = ["build/eco/calypso_kvc/9_refused.gds", "build/kv_core/8_eco.gds"]

[[fault]]
name = "eco_handoff_upf_power_domain_misnamed"
patch = "tests/faults/power_domain_misnamed.patch"
command = "make check-handoff-upf TOP_FINAL=build/eco/calypso_kvc/9_refused"
says = "instance u_cor of PD_KV"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/eco/calypso_kvc/9_refused.v", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "eco_handoff_sdc_netlist_port_renamed"
build = "python3 tests/faults/netlist_port_renamed.py build/eco/calypso_kvc/9_refused.v in_last in_end"
command = "make check-handoff-sdc TOP_FINAL=build/eco/calypso_kvc/9_refused"
says = "does not read back the same on the netlist"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/eco/calypso_kvc/9_refused.v", "build/eco/calypso_kvc/9_refused.spef",
    "build/kv_core/kv_core_ss.lib"]

# the pins must stay release 1.1's: one pin moved two tracks
[[fault]]
name = "eco_lef_1_1_pin_moved"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=pin_moved DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make -o build/eco/calypso_kvc/9_refused.odb check-lef-1.1 HANDOFF=build/checks/lef_1_1 TOP_FINAL=build/eco/calypso_kvc/9_refused"
says = "is not release 1.1's"
needs = ["build/eco/calypso_kvc/9_refused.odb"]

# floorplan, hold buffers and spare clusters of the ECO's database
[[fault]]
name = "eco_floorplan_clock_gate_far"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=clock_gate_far DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make -o build/eco/calypso_kvc/9_refused.odb eco-check-floorplan"
says = "FAIL: KV clock gate u_kv_cg.u_icg within 5 um of kv_core's clock pin"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/kv_core/kv_core_ss.lib"]

[[fault]]
name = "eco_hold_classes_renamed_buffers"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=hold_buffers_renamed DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make -B -o build/eco/calypso_kvc/9_refused.odb -o build/kv_core/kv_core_ff.lib build/eco/calypso_kvc/hold_classes.csv"
says = "no hold buffers in calypso_kvc"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/eco/calypso_kvc/9_refused.spef", "build/kv_core/kv_core_ss.lib",
    "build/kv_core/kv_core_ff.lib"]

[[fault]]
name = "eco_spares_half_the_clusters"
build = "make -f Makefile -f tests/faults/faults.mk edit-database EDIT=spare_clusters_halved DATABASE=build/eco/calypso_kvc/9_refused.odb"
command = "make -o build/eco/calypso_kvc/9_refused.odb eco-check-spares"
says = "registers further than 25.0 um from a cluster"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/kv_core/kv_core_ss.lib"]

# checks on the ECO's netlist, DEF and parasitics; power-down runs in the patched copy, with its bench
[[fault]]
name = "eco_scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/eco/calypso_kvc/scan_chains.txt 33"
command = "make check-scan SCAN_TOP_NETLIST=build/eco/calypso_kvc/9_refused.v SCAN_TOP_CHAINS=build/eco/calypso_kvc/scan_chains.txt SCAN_KV_NETLIST=build/kv_core/8_eco.v"
says = "check-scan: FAIL"
needs = ["build/eco/calypso_kvc/9_refused.v", "build/kv_core/8_eco.v"]

[[fault]]
name = "eco_powerdown_clamps_open"
build = "python3 tests/faults/clamp_inverter_tied.py build/eco/calypso_kvc/9_refused.v"
command = "make -C build/eco/tree check-powerdown-5 POWERDOWN_TOP_NETLIST=../calypso_kvc/9_refused.v POWERDOWN_KV_NETLIST=../../kv_core/8_eco.v"
says = "POWERDOWN FAIL"
needs = ["build/eco/calypso_kvc/9_refused.v", "build/kv_core/8_eco.v"]

[[fault]]
name = "eco_slvt_all_rvt_swapped"
build = "python3 tests/faults/rvt_to_slvt.py build/eco/calypso_kvc/9_refused.def"
command = "make check-slvt SLVT_DEFS='build/kv_core/8_eco.def build/eco/calypso_kvc/9_refused.def'"
says = "check-slvt: FAIL (SLVT"
needs = ["build/kv_core/8_eco.def", "build/eco/calypso_kvc/9_refused.def"]

[[fault]]
name = "eco_flat_clock_pin_resistance"
build = "python3 tests/faults/clock_pin_resistance.py build/eco/calypso_kvc/9_refused.spef"
command = "make check-flat-layout FLAT_LAYOUT_STAGES='kv_core:build/kv_core/8_eco calypso_kvc:build/eco/calypso_kvc/9_refused' FLAT_MODES=kvoff FLAT_CORNERS=SS"
says = "FLAT FAIL: kvoff SS"
needs = ["build/eco/calypso_kvc/9_refused.v", "build/kv_core/8_eco.v", "build/eco/calypso_kvc/9_refused.spef",
    "build/kv_core/8_eco.spef"]
