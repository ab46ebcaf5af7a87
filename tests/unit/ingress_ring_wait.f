rtl/kvc_ingress.v
tests/unit/tb_ingress_ring_wait.sv
