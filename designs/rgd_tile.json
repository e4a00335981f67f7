{
  "top": "rgd_tile",
  "files": [
    "rtl/common/rgd_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rgd_tb",
    "files": [
      "rtl/common/rgd_lockup.sv",
      "rtl/common/rgd_reset_sync.sv",
      "rtl/common/rgd_sync.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/top/*.sv",
      "tb/rgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_tile_5",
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rgd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rgd_tile/config.mk",
    "sdc": [
      "constraints/rgd_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cube_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
