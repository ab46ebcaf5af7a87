# kv_core, clocks and port budgets of the functional modes and the layout (ps, fF)
source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# clk (the gated KV clock from the top)
create_clock -name clk -period $clk_period [get_ports clk]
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
