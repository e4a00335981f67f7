{
  "top": "rgd_tile",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "rgd_tb",
    "files": ["rtl/top/*.sv", "tb/rgd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_tile_5",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rgd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rgd_tile/config.mk", "sdc": ["constraints/rgd_tile/func.sdc"]},
  "goal": {"figure": "bench_cube_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
