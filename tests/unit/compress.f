tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/kvc_group_stats.v
rtl/kvc_scale.v
rtl/kvc_group_buffer.v
rtl/kvc_quantizer.v
rtl/kvc_compress.v
tests/unit/kvc_compress_tb.sv
