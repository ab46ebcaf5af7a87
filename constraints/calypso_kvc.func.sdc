# calypso_kvc, functional mode
# Functional use holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/calypso_kvc.common.sdc
