# filler in every gap of the rows, then the timing of the routed level with extracted wires
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl

set_propagated_clock [all_clocks]

# Fillers alone: decap cells placed after routing can break spacing to the wires on M1.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 7_final

extract_wires 7_final
report_stage 7_final
