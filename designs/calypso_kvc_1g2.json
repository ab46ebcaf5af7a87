{
  "top": "calypso_kvc",
  "files": [
    "rtl/calypso_kvc.v",
    "rtl/kv_core.v",
    "rtl/kvc_apb_bridge.v",
    "rtl/kvc_clock_gate.v",
    "rtl/kvc_compress.v",
    "rtl/kvc_egress.v",
    "rtl/kvc_egress_column.v",
    "rtl/kvc_free_list.v",
    "rtl/kvc_group_buffer.v",
    "rtl/kvc_group_stats.v",
    "rtl/kvc_ingress.v",
    "rtl/kvc_iso_clamp.v",
    "rtl/kvc_outlier_list.v",
    "rtl/kvc_packer.v",
    "rtl/kvc_page_table.v",
    "rtl/kvc_paging.v",
    "rtl/kvc_passthrough.v",
    "rtl/kvc_quantizer.v",
    "rtl/kvc_regs.v",
    "rtl/kvc_rope_freq.v",
    "rtl/kvc_rope_pair.v",
    "rtl/kvc_rope_phase.v",
    "rtl/kvc_rope_sum.v",
    "rtl/kvc_rope_table.v",
    "rtl/kvc_rotate.v",
    "rtl/kvc_scale.v",
    "rtl/kvc_sequencer.v",
    "rtl/kvc_sram_128x64.v",
    "rtl/kvc_sram_256x32.v",
    "rtl/kvc_sram_64x256.v",
    "rtl/kvc_sync2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "calypso_kvc_tb",
    "files": [
      "tb/kvc_ref_pkg.sv",
      "tb/kvc_apb_master.sv",
      "tb/kvc_axi_slave.sv",
      "tb/kvc_ingress_driver.sv",
      "tb/calypso_kvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.833",
      "+test=decode +seed=2 +period_ns=0.833",
      "+test=wrap +seed=3 +period_ns=0.833",
      "+test=axi_random +seed=4 +period_ns=0.833",
      "+test=power +seed=5 +period_ns=0.833",
      "+test=resets +seed=6 +period_ns=0.833",
      "+test=paging_errors +seed=7 +period_ns=0.833",
      "+test=numerics +seed=8 +period_ns=0.833",
      "+test=power +seed=11 +period_ns=0.833",
      "+test=low_mark +seed=13 +period_ns=0.833",
      "+test=refused +seed=15 +period_ns=0.833",
      "+test=refused +seed=16 +period_ns=0.833"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvc_ref_pkg.sv",
  "macros": [
    "kv_core",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/calypso_kvc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
