{
  "top": "zsd_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/sram_256x32.v",
    "rtl/common/sram_512x32.v",
    "rtl/common/march_engine.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fab_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsd_top_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corner",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_traffic",
      "+test=reset_bridge",
      "+test=bist",
      "+test=bist_fault +sram_fault",
      "+test=spacing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zsd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "zsd_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zsd_top/config.mk",
    "sdc": [
      "constraints/zsd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/spec.rst"
    ]
  }
}
