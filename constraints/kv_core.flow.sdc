# kv_core, layout constraints: scan_en is left free so that shift paths get hold repair
source constraints/kv_core.common.sdc

# The layout is built on the budgets of an earlier flat run, so that it does not move with the final ones.
source constraints/kv_core.layout_budgets.sdc
