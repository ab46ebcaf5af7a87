# ECO of one level on its routed database: port buffers, thresholds, then setup and hold on extracted wires, in
# two rounds of repair and routing
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl
source flow/port_buffers.tcl
source flow/vt_recover.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# The delay cells come back for hold repair: one replaces a chain of two to four buffers, and they routed clean.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_propagated_clock [all_clocks]

# kv_core's sign-off goal is 10 ps of setup; the top's clamp paths to the outputs read a few ps worse at sign-off
# than here. Both goals ask for 5 ps of hold. Repaired to 6 ps, the layouts kept 3.6 ps at sign-off in kv_core
# (a stage page's write data, whose wire sign-off's extraction reads shorter) and 4.8 ps at the top, so hold is
# repaired to 8 ps. In flat timing the top's ports count from the mean of both levels' registers, which lies
# 3.5 ps before the top's own at FF (kv_core's registers are clocked earlier), and act_in into the pass-through
# kept 4.4 ps there; the top is repaired to 10 ps.
set setup_margin [dict get {kv_core 12 calypso_kvc 8} $level]
# kv_core's stage pages' write data kept 3.4 ps at sign-off after a repair to 8 ps here (commit 8389059), since
# sign-off's extraction reads those long wires up to 5 ps shorter; kv_core is repaired to 11 ps.
set hold_margin [dict get {kv_core 11 calypso_kvc 10} $level]

# The route stage repaired hold on global-route estimates; extracted, the memories' write data missed by up to
# 15 ps at the fast corner, so hold is repaired here on the extracted wires.
extract_wires 8_eco_before
report_stage 8_eco_before

# fillers out for the repair, decap stays where the route stage put it
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# The delay cells of the tree and route stages go before hold is repaired again: they were placed on estimated
# wires, against clocks that the later stages still moved and, at the top, against port budgets counted from
# the wrong register, and most of them stopped mending anything. On the layouts of commit 21a6da8 the top's
# outputs kept 247 of them on 22 endpoints, which met hold without them, and one on a clamp path into
# m_axi_wdata cost that path its setup at sign-off.
set holds [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    $inst getName
}]
puts "delay cells of the earlier stages taken out: [llength $holds]"
if {[llength $holds]} {
    remove_buffers [get_cells $holds]
}

# Sign-off wants a buffer at every port that switches; placement left some ports on logic directly.
buffer_ports_left [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The SLVT share rose from 6.2% of the instances in release 1.3 to 8.0% in the layouts of commit 21a6da8, and
# the specification keeps it and the leakage at 1.3's: SLVT cells with 30 ps of setup to spare go to LVT first,
# and the setup repair below takes back what a path then needs.
vt_recover 30

# In the layouts of commit 21a6da8 the repair stopped with kv_core's rotation sums 4 ps short of the margin,
# since further steps gained less than the area that they cost at the default price; there it may spend more.
if {$level eq "kv_core"} {
    setup_area_price 10
}

# One round: setup, then hold at the endpoints under the margin only. Beyond the margin the repair would also pad
# endpoints that it judges narrow, which put 548 more delay cells on 716 endpoints of kv_core in the layouts of
# commit 21a6da8. A delay cell on a long net (the stage pages' shared write data) can break the slew limit, so
# slew is repaired after hold, and hold once more after that.
proc eco_repair {} {
    repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin
    repair_hold_missed $::hold_margin $::setup_margin
    repair_design
    repair_hold_missed $::hold_margin $::setup_margin
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc $::build/8_eco_drc.rpt -verbose 1
}
eco_repair

# A second round on the first one's extracted wires: the new cells' own wires were estimates in the first, and
# once routed they took up to 5 ps of hold from the pass-through's first stage (commit of this script, first
# layouts).
extract_wires 8_eco_round1
report_stage 8_eco_round1
global_route -start_incremental
eco_repair

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage 8_eco

extract_wires 8_eco
report_stage 8_eco
