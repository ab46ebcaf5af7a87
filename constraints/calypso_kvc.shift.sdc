# calypso_kvc, scan shift (ps, fF)
source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# Shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# APB crossing
# No chain mixes the clocks, and the functional crossing keeps the bound it has in func: the handshake carries
# stable data, so one clk period without clock latency.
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [delete_from_list [all_outputs] [get_ports act_out[*]]]
# The vector unit takes act_out far from the block's edge.
set_load 8 [get_ports act_out[*]]

set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# every clk port at 4 ns
set clk_in [delete_from_list [all_inputs -no_clocks] [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn scan_in[38]}]]
set clk_out [delete_from_list [all_outputs] [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[38]}]]
set_input_delay {*}$on_clk -max 4000 $clk_in
set_input_delay {*}$on_clk -min 0 $clk_in
set_output_delay {*}$on_clk -max 4000 $clk_out
set_output_delay {*}$on_clk -min 0 $clk_out

# APB, its reset and the pclk chain at 4 ns
set pclk_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] presetn scan_in[38]}]
set pclk_out [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[38]}]
set_input_delay {*}$on_pclk -max 4000 $pclk_in
set_input_delay {*}$on_pclk -min 0 $pclk_in
set_output_delay {*}$on_pclk -max 4000 $pclk_out
set_output_delay {*}$on_pclk -min 0 $pclk_out
