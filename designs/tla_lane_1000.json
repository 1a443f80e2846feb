{
  "top": "tla_lane",
  "files": [
    "rtl/tla_lane*.sv",
    "rtl/tla_ctx_ram.sv",
    "rtl/tla_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tla_tb",
    "files": [
      "build/tla_top_1000/src/rtl/tla_top.sv",
      "build/tla_top_1000/src/rtl/tla_ingress*.sv",
      "build/tla_top_1000/src/rtl/tla_xbar*.sv",
      "build/tla_top_1000/src/rtl/tla_rec_merge*.sv",
      "build/tla_top_1000/src/rtl/tla_evt_*.sv",
      "build/tla_top_1000/src/rtl/tla_apb*.sv",
      "build/tla_top_1000/src/rtl/tla_sync2.sv",
      "build/tla_top_1000/src/rtl/tla_reset_sync.sv",
      "build/tla_top_1000/src/tb/tla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tla_lane_1000.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
