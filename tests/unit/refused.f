rtl/kvc_regs.v
tests/unit/tb_refused.sv
