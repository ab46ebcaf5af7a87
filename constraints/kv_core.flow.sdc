# kv_core, layout constraints: scan_en is left free so that shift paths get hold repair
# The one layout is signed off at both speed grades, so it is built at the faster one.
set GRADE 1g2
source constraints/kv_core.common.sdc

# The layout is built on the budgets of an earlier flat run, so that it does not move with the final ones.
source constraints/kv_core_1g2.layout_budgets.sdc
# Hold at the ports is held to min budgets that sign-off timed, which lay up to 2 ps below the earlier run's; with
# the earlier ones in_data into ingress kept 2.1 ps at sign-off against the 5 ps of the goal. They are a copy, so
# that the layout does not move when sign-off's budgets are derived again from its flat run.
source constraints/kv_core.layout_min_budgets.sdc

# scan_en changes only at the shift rate (10 ns, eleven clk periods), as at the top, so its paths to the clock
# gates' test enables and the scan muxes get eleven periods here; hold stays at the launch edge. Without this the
# layout's setup repair read these paths as its worst (up to 11 ps short) and held back on the rest.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
