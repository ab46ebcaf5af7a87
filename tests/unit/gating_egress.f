tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/kvc_egress_column.v
rtl/kvc_egress.v
tests/unit/tb_gating_egress.sv
