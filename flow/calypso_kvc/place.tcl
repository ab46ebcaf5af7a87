# calypso_kvc placement and repair at the slow corner, around kv_core
source flow/setup.tcl
source flow/save.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# first placement, then the chains by location
global_placement -density 0.62 -pad_left 1 -pad_right 1
set scan_chains {clk {32 37} pclk {38 38}}
source flow/scan_stitch.tcl

# units whose registers own spare clusters, first match wins
set spare_units {
    apb      {u_apb*}
    regs     {u_regs*}
    freelist {u_paging.u_free*}
    paging   {u_paging*}
    power    {u_seq* u_kv_cg* u_iso* rst_n_q* presetn_q*}
    pass     {u_pass*}
}

# timing-driven placement with the chains in
global_placement -density 0.62 -pad_left 1 -pad_right 1 -timing_driven -routability_driven
source flow/spares.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
if {[spares_cover 22.0]} {
    detailed_placement
}
spares_release
optimize_mirroring
check_placement -verbose

# every endpoint constrained, every register clocked, no loop
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set findings [spares_filter_findings $findings]
if {[string trim $findings] ne ""} {
    puts $findings
    error "check_setup: the constraints leave paths untimed"
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/4_place_hold.rpt
report_wns > $build/4_place_summary.rpt
report_tns >> $build/4_place_summary.rpt
report_worst_slack -min >> $build/4_place_summary.rpt
report_design_area >> $build/4_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/4_place_summary.rpt

save_stage 4_place

# global routing as a check of congestion; the stage's database stays as placed
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $build/4_place_congestion.rpt -verbose
