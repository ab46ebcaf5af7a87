rtl/kvc_ingress.v
tests/unit/tb_ingress.sv
