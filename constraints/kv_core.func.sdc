# kv_core, functional mode
# Functional use holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/kv_core.common.sdc

# port budgets toward the top at this speed grade, from the flat run of the final layouts of both levels at that grade
source constraints/$grade_prefix.budgets.sdc
