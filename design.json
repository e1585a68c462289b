{
  "top": "bvt",
  "files": [
    "rtl/bvt_pkg.sv",
    "rtl/bvt.sv",
    "rtl/bvt_background.sv",
    "rtl/bvt_clock_gate.sv",
    "rtl/bvt_crossing_reset.sv",
    "rtl/bvt_drain.sv",
    "rtl/bvt_egress.sv",
    "rtl/bvt_ingress.sv",
    "rtl/bvt_lookup.sv",
    "rtl/bvt_prefetch.sv",
    "rtl/bvt_project.sv",
    "rtl/bvt_reset_sync.sv",
    "rtl/bvt_scatter_bank.sv",
    "rtl/bvt_sram_2p.sv",
    "rtl/bvt_sync.sv",
    "rtl/bvt_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_fab",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bvt_tb",
    "files": [
      "tb/bvt_model.sv",
      "tb/bvt_bench_pkg.sv",
      "tb/bvt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_fab_config",
      "+test=slots",
      "+test=markers",
      "+test=sizes",
      "+test=full_rate",
      "+test=edges",
      "+test=limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bvt_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bvt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
