{
  "top": "rgd_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
    "top": "rgd_tb",
    "files": [
      "tb/rgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=quarter",
      "+test=idle",
      "+test=single",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=handover",
      "+test=backpressure",
      "+test=mbist +sram_fault=u_dmap_1.u_ram",
      "+test=directed +next=live_race",
      "+test=back_to_back"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rgd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rgd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgd_top/config.mk",
    "sdc": [
      "constraints/rgd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
