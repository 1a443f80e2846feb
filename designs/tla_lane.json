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
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "rtl/tla_top.sv",
      "rtl/tla_ingress*.sv",
      "rtl/tla_xbar*.sv",
      "rtl/tla_rec_merge*.sv",
      "rtl/tla_evt_*.sv",
      "rtl/tla_apb*.sv",
      "rtl/tla_sync2.sv",
      "rtl/tla_reset_sync.sv",
      "tb/tla_tb.sv"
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
      "constraints/tla_lane.func.sdc"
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
