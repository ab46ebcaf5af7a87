tests/models/ICGx1_ASAP7_75t_L.v
rtl/kvc_clock_gate.v
rtl/models/fakeram7_64x256.v
rtl/models/fakeram7_128x64.v
rtl/models/fakeram7_256x32.v
rtl/kvc_sram_64x256.v
rtl/kvc_sram_128x64.v
rtl/kvc_sram_256x32.v
tests/unit/tb_gating_memory.sv
