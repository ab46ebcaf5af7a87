tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/kvc_rope_freq.v
rtl/kvc_rope_table.v
rtl/kvc_rope_phase.v
rtl/kvc_rope_sum.v
rtl/kvc_rope_pair.v
rtl/kvc_rotate.v
tests/unit/tb_gating_rotate.sv
