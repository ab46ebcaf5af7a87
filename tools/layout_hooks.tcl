# The layout tool's own options, behind procedures that the layout's scripts under flow/ call. flow/setup.tcl
# sources this file (LAYOUT_HOOKS, set in tools.mk). Another layout tool needs its own version of each procedure.

# Hold repair at the endpoints under the margin only. Without -hold_missed_only, laypnr also pads endpoints that
# meet the margin but that it judges narrow for coupling and variation (RSZ-9495), which put 548 delay cells on
# 716 such endpoints of kv_core in the ECO of the layouts of commit 21a6da8.
proc repair_hold_missed {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $setup_margin
}

# The share of area that setup repair may spend for a share of the period. laypnr's default price (1.2 % of area
# for 1 % of period far from the target) stopped kv_core's ECO 4 ps short of its setup margin, with room left
# (RSZ-9933 in the ECO's log).
proc setup_area_price {percent_area_per_percent_period} {
    set_opt_config -area_per_period $percent_area_per_percent_period
}
