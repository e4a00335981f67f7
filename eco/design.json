{
  "top": "rgd_top",
  "files": [
    "build/rgd_top_eco2/src/rtl/common/*.sv",
    "build/rgd_top_eco2/src/rtl/tile/*.sv",
    "build/rgd_top_eco2/src/rtl/top/*.sv"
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
      "build/rgd_top_eco2/src/tb/rgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rgd_top_eco2/src/tests/cases"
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
      "+test=directed",
      "+test=back_to_back"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "CASES=build/rgd_top_eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rgd_top_eco2/src/model/rgd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "rgd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgd_top_eco2/config.mk",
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
