# kv_core ECO on the routed database: port buffers, then hold at the fast corner on extracted wires
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl
source flow/port_buffers.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# The delay cells come back for hold repair: one replaces a chain of two to four buffers, and they routed clean.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_propagated_clock [all_clocks]

# The route stage repaired hold on global-route estimates; extracted, the memories' write data missed by up to
# 15 ps at the fast corner, so hold is repaired again here on the extracted wires.
extract_wires 8_eco_before
report_stage 8_eco_before

# fillers out for the repair, decap stays where the route stage put it
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Sign-off wants a buffer at every port that switches; placement left 72 ports on logic directly.
buffer_ports_left [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Setup is repaired to 12 ps here, so that kv_core keeps the 10 ps that its sign-off goal asks for.
repair_timing -setup -skip_pin_swap -setup_margin 12
# 6 ps over the hold uncertainty keeps 5 ps at sign-off and in flat timing across the levels, whose
# extraction and clock arrival at kv_core differ from this session's by about 1 ps
repair_timing -hold -hold_margin 6 -setup_margin 12
# A delay cell on a long net (the stage pages' shared write data) can break the slew limit, so slew is
# repaired after hold, and hold once more after that.
repair_design
repair_timing -hold -hold_margin 6 -setup_margin 12
detailed_placement
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $build/8_eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage 8_eco

extract_wires 8_eco
report_stage 8_eco
