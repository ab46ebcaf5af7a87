# global route, repair on its wires, then the detailed route of one level
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# The delay cells come back for hold repair: one replaces a chain of two to four buffers, and they routed clean.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Without -allow_congestion, global route stops here on edges short of tracks, so that the cause is mended in
# placement rather than routed through. Edges over the adjusted capacity with tracks free only show in its log.
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_global_route

# repair on the global routes
# With a margin of exactly 0 the repair also pads every endpoint that meets hold narrowly (827 endpoints in
# kv_core and 338 at the top in release 1.3); just under 0 it pads none, and the ECO repairs hold on
# extracted wires.
global_route -start_incremental
repair_design
# kv_core's sign-off goal is 10 ps of setup, which its rotation sums keep only with a margin at this stage.
set setup_margin [dict get {kv_core 12 calypso_kvc 5} $level]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin -0.001
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage 6_global_repair

# decap beside the clock tree and the registers that switch most: the rotation lanes and the AXI write data in
# kv_core, the pass-through stages at the top
set decap_units [dict get {
    kv_core {u_rotate.* u_egress.m_axi_wdata* u_egress.skid_data* u_egress.u_column*}
    calypso_kvc {u_pass.*}
} $level]
source flow/decap.tcl
check_placement -verbose

# antennas: the platform's LEF states no rules, so the check counts what there is and repair runs only on a find
set antennas [check_antennas -report_file $build/6_route_antenna.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

detailed_route -output_drc $build/6_route_drc.rpt -verbose 1
save_stage 6_route
