# kv_core, scan shift (ps, fF)
source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# Shift holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port, the top's 4 ns plus its port buffer or clamp, and the same min budgets as outside shift
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4100 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4100 [all_outputs]
source constraints/$grade_prefix.min_budgets.sdc
