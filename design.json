{
  "top": "ife_top",
  "files": [
    "rtl/ife_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "cfg_clk",
      "period_ns": 23.528,
      "target_ns": 23.528
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ife_tb",
    "files": [
      "tb/ife_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=update",
      "+test=core_reset +seed=4",
      "+test=cfg_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=both_resets +seed=7",
      "+test=features",
      "+test=line_error"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ife_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ife_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Performance VLSI Architecture for Two-Dimensional FIR Fan Filters Based on McClellan Transformation",
      "Efficient Operator Design Using Variable Groups"
    ]
  }
}
