# kv_core power grid: rails on M1 and M2, straps on M5 and M6, and M7 straps that become the block's supply pins
source flow/setup.tcl
source flow/save.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the pitch of M6: at 5.4 um the rows beside the outlier lists dropped 0.52% at the workload.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm between them, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# memories: supply pins on M4, reached from M5 straps over them five times as dense as the core's, which carry
# the memories' current up to the M6 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
