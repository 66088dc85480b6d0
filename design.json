{
  "top": "pse",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_lambda_mult.sv",
    "rtl/pse_apb.sv",
    "rtl/pse_counters.sv",
    "rtl/pse_fifo.sv",
    "rtl/pse_sram.sv",
    "rtl/pse_bank.sv",
    "rtl/pse_adapt.sv",
    "rtl/pse_lane.sv",
    "rtl/pse_version.sv",
    "rtl/pse_dispatch.sv",
    "rtl/pse_cost.sv",
    "rtl/pse_context.sv",
    "rtl/pse.sv"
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
    "top": "pse_tb",
    "files": [
      "model/pse_model.sv",
      "tb/pse_stimulus.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=versions",
      "+test=errors",
      "+test=tiles",
      "+test=registers",
      "+test=resets",
      "+test=backpressure",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pse_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
