{
  "top": "tla_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tla_tb",
    "files": [
      "tb/tla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=directed",
      "+test=credits",
      "+test=readout",
      "+test=apb_reset",
      "+test=stall",
      "+test=clk_reset",
      "+test=pclk_reset",
      "+test=desc_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tla_model.py",
  "macros": [
    "tla_lane",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tla_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
