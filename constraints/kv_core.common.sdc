# kv_core, clocks and port budgets of the functional modes and the layout (ps, fF)
source /opt/signoff/sdc.tcl

# clk (the gated KV clock from the top)
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The timing views leave the clock port undriven, since a driver there adds its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]
# Outputs must reach the top's clamps and buffers with a usual slew, or its budgets do not hold.
set_max_transition 150 [all_outputs]

set outside [at_mean_arrival clk]

# ingress: the top's 410 ps, plus 30 ps for its port buffers on inputs and 50 ps for the in_ready clamp
set ingress_in [get_ports {in_valid in_data[*] in_pos[*] in_head[*] in_kv in_last}]
set_input_delay {*}$outside -max 440 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 460 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# AXI: the top's 450 and 500 ps, plus 40 ps of port buffer and band wire on inputs and 60 ps of clamp, buffer
# and band wire on outputs
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 490 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 560 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# scan: the top's 410 ps, plus the same port buffer (40 ps) and clamp (60 ps)
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# paging, sequencer and registers of the top, every other port: their registers launch 300 ps before the
# partition's inputs need the data, and they take its outputs 450 ps before the edge, after the clamps and the
# run along the band
set top_in [delete_from_list [all_inputs -no_clocks] [concat $ingress_in $axi_in $scan_inputs]]
set top_out [delete_from_list [all_outputs] [concat [get_ports in_ready] $axi_out [get_ports scan_out[*]]]]
set_input_delay {*}$outside -max 300 $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max 450 $top_out
set_output_delay {*}$outside -min 0 $top_out
