{
  "top": "zsd_part",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_512x32.v",
    "rtl/common/march_engine.v",
    "rtl/part/*.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zsd_top_tb",
    "files": [
      "rtl/common/clock_mux.v",
      "rtl/common/sync_2ff.v",
      "rtl/common/sram_256x32.v",
      "rtl/top/*.v",
      "tb/*.sv"
    ],
    "inc": [
      "rtl/common",
      "tb"
    ],
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zsd_part/config.mk",
    "sdc": [
      "constraints/zsd_part.sdc"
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
