# calypso_kvc power intent
upf_version 2.1

# domains: the top always on, kv_core on the switched supply
create_power_domain PD_TOP -include_scope
create_power_domain PD_KV -elements {u_core}

# supplies, with VSS shared
create_supply_port VDD
create_supply_port VDD_KV
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_KV -domain PD_KV
create_supply_net VSS -domain PD_KV -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_KV -ports VDD_KV
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_KV -primary_power_net VDD_KV -primary_ground_net VSS

# power states: VDD_KV is switched off by the PMIC, VDD never
add_port_state VDD -state {ON 0.63}
add_port_state VDD_KV -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {ON 0.0}
create_pst calypso_kvc_states -supplies {VDD VDD_KV VSS}
add_pst_state ON -pst calypso_kvc_states -state {ON ON ON}
add_pst_state KV_OFF -pst calypso_kvc_states -state {ON OFF ON}

# isolation: every kv_core output is clamped to 0 in the always-on parent while kv_iso_n is low. The clamps
# are AND gates of the RTL (u_iso), also opened by scan_en, so no tool inserts cells for this strategy.
set_isolation iso_kv_outputs -domain PD_KV -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_seq/kv_iso_n -isolation_sense low -location parent

# both rails are 0.63 V at SS, so no level shifters
set_level_shifter no_shift_kv -domain PD_KV -applies_to both -no_shift
