tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/models/fakeram7_256x32.v
rtl/kvc_sram_256x32.v
rtl/kvc_free_list.v
tests/unit/tb_gating_free_list.sv
