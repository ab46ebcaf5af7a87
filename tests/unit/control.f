rtl/kvc_sync2.v
rtl/kvc_apb_bridge.v
rtl/kvc_regs.v
rtl/kvc_sequencer.v
tests/unit/tb_control.sv
