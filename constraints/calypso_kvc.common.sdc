# calypso_kvc, clocks and port budgets of the functional modes and the layout (ps, fF)
source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# APB crossing
# The bridge crosses by a four-phase handshake through two-flop synchronizers, and the address and data it
# carries are stable while the request is high. Each path between the clocks is therefore bounded to one clk
# period, without clock latency, so that the data lands before the synchronized request can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Hold has no meaning between asynchronous clocks, and the max delay above keeps the bound.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have typical Liberty views only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views leave the clock ports undriven, so that their arcs start at the port itself.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 4 [delete_from_list [all_outputs] [get_ports act_out[*]]]
# The vector unit takes act_out far from the block's edge.
set_load 8 [get_ports act_out[*]]
# The neighbours take the outputs with a usual slew.
set_max_transition 150 [all_outputs]

# The layout's sessions count the budgets from references of their own (constraints/layout_reference.tcl): inputs
# from one register for the -max budgets and one for the -min budgets, outputs from the clock's edge with each
# budget shifted by a register's arrival. Sign-off counts both sides of every port from one register.
if {[info commands layout_reference] ne ""} {
    set on_clk [layout_reference clk max]
    set on_pclk [layout_reference pclk max]
    set early_clk [concat [layout_reference clk min] -add_delay]
    set early_pclk [concat [layout_reference pclk min] -add_delay]
    lassign [layout_output clk max] out_clk out_clk_late
    lassign [layout_output clk min] out_clk out_clk_early
    lassign [layout_output pclk max] out_pclk out_pclk_late
    lassign [layout_output pclk min] out_pclk out_pclk_early
} else {
    set on_clk [at_mean_arrival clk]
    set on_pclk [at_mean_arrival pclk]
    set early_clk $on_clk
    set early_pclk $on_pclk
    lassign [list $on_clk 0 0] out_clk out_clk_late out_clk_early
    lassign [list $on_pclk 0 0] out_pclk out_pclk_late out_pclk_early
}

# ingress (north)
set ingress_in [get_ports {in_valid in_data[*] in_pos[*] in_head[*] in_kv in_last}]
set_input_delay {*}$on_clk -max [dict get $grade_budget ingress] $ingress_in
set_input_delay {*}$early_clk -min 0 $ingress_in
set_output_delay {*}$out_clk -max [expr {[dict get $grade_budget ingress] + $out_clk_late}] [get_ports in_ready]
set_output_delay {*}$out_clk -min [expr {0 + $out_clk_early}] [get_ports in_ready]

# pass-through (west in, east out)
set_input_delay {*}$on_clk -max [dict get $grade_budget pass_in] [get_ports act_in[*]]
set_input_delay {*}$early_clk -min 0 [get_ports act_in[*]]
set_output_delay {*}$out_clk -max [expr {[dict get $grade_budget pass_out] + $out_clk_late}] [get_ports act_out[*]]
set_output_delay {*}$out_clk -min [expr {0 + $out_clk_early}] [get_ports act_out[*]]

# AXI write master (south)
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$on_clk -max [dict get $grade_budget axi_in] $axi_in
set_input_delay {*}$early_clk -min 0 $axi_in
set_output_delay {*}$out_clk -max [expr {[dict get $grade_budget axi_out] + $out_clk_late}] $axi_out
set_output_delay {*}$out_clk -min [expr {0 + $out_clk_early}] $axi_out

# descriptor (south)
set_input_delay {*}$on_clk -max [dict get $grade_budget desc] [get_ports desc_ready]
set_input_delay {*}$early_clk -min 0 [get_ports desc_ready]
set_output_delay {*}$out_clk -max [expr {[dict get $grade_budget desc] + $out_clk_late}] [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$out_clk -min [expr {0 + $out_clk_early}] [get_ports {desc_valid desc_data[*]}]

# reset of clk
set_input_delay {*}$on_clk -max [dict get $grade_budget reset] [get_ports rst_n]
set_input_delay {*}$early_clk -min 0 [get_ports rst_n]

# APB and its reset, on pclk (south)
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$on_pclk -max 4000 $apb_in
set_input_delay {*}$early_pclk -min 0 $apb_in
set_output_delay {*}$out_pclk -max [expr {4000 + $out_pclk_late}] $apb_out
set_output_delay {*}$out_pclk -min [expr {0 + $out_pclk_early}] $apb_out

# scan (south); chain 38 is the pclk chain
set scan_clk_in [get_ports {scan_en scan_in[*]}]
set scan_clk_in [delete_from_list $scan_clk_in [get_ports scan_in[38]]]
set scan_clk_out [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[38]]]
set_input_delay {*}$on_clk -max [dict get $grade_budget scan] $scan_clk_in
set_input_delay {*}$early_clk -min 0 $scan_clk_in
set_output_delay {*}$out_clk -max [expr {[dict get $grade_budget scan] + $out_clk_late}] $scan_clk_out
set_output_delay {*}$out_clk -min [expr {0 + $out_clk_early}] $scan_clk_out
set_input_delay {*}$on_pclk -max [dict get $grade_budget scan] [get_ports scan_in[38]]
set_input_delay {*}$early_pclk -min 0 [get_ports scan_in[38]]
set_output_delay {*}$out_pclk -max [expr {[dict get $grade_budget scan] + $out_pclk_late}] [get_ports scan_out[38]]
set_output_delay {*}$out_pclk -min [expr {0 + $out_pclk_early}] [get_ports scan_out[38]]
