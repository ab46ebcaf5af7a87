# calypso_kvc, layout constraints: scan_en is left free so that shift paths get hold repair
# The one layout is signed off at both speed grades, so it is built at the faster one.
set GRADE 1g2
source constraints/layout_reference.tcl
source constraints/calypso_kvc.common.sdc

# scan_en opens the clamps as well, so it reaches the clamped outputs through one gate. It changes only at the
# shift rate (10 ns, eleven clk periods), so those paths get eleven periods here; hold stays at the launch edge.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# scan_en reaches the pclk flops too, where the crossing bound would hold it to one clk period; it has the shift
# period there as well.
set_max_delay -from [get_ports scan_en] -to [get_clocks pclk] 10000
