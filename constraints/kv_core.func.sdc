# kv_core, functional mode
# Functional use holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/kv_core.common.sdc
