# kv_core, functional mode
# Functional use holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/kv_core.common.sdc

# port budgets toward the top, from the flat run of the final layouts of both levels
source constraints/kv_core.budgets.sdc
