tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeram7_128x64.v
rtl/kvc_sram_64x256.v
rtl/kvc_sram_128x64.v
rtl/kvc_outlier_list.v
rtl/kvc_ingress.v
rtl/kvc_rope_freq.v
rtl/kvc_rope_phase.v
rtl/kvc_rope_table.v
rtl/kvc_rope_pair.v
rtl/kvc_rope_sum.v
rtl/kvc_rotate.v
rtl/kvc_group_stats.v
rtl/kvc_group_buffer.v
rtl/kvc_scale.v
rtl/kvc_quantizer.v
rtl/kvc_compress.v
rtl/kvc_packer.v
rtl/kvc_egress_column.v
rtl/kvc_egress.v
rtl/kv_core.v
tests/unit/tb_kv_core_rate.sv
