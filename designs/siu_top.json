{
  "top": "siu_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "siu_tb",
    "files": [
      "tb/siu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=coverage +seed=1",
      "+test=coverage +seed=2",
      "+test=coverage +seed=3",
      "+test=coverage +seed=4",
      "+test=ordering +seed=4",
      "+test=config +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=special +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/siu_model.py",
  "macros": [
    "siu_lane",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/siu_top/config.mk",
    "sdc": [
      "constraints/siu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FP32 multiplier design based on an improved carry-select adder, sections 2 and 3"
    ]
  }
}
