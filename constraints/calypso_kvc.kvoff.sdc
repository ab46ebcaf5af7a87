# calypso_kvc, KV-off mode
# With VDD_KV down scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# The sequencer holds the clamps closed while VDD_KV is down, so kv_core's outputs are constant. The case is
# set on the register behind kv_iso_n (clamp_open), whose QN is high when the clamps are closed; its net takes
# no name of its own in the netlist. The KV clock gate's enable stays free, so that paths into kv_core are
# still timed against clk.
set clamp_register [get_cells u_seq.clamp_open*]
set_case_analysis 1 [get_pins -of_objects $clamp_register -filter "direction == output"]

source constraints/calypso_kvc.common.sdc
