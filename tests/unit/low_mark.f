rtl/kvc_regs.v
tests/unit/tb_low_mark.sv
