{
  "top": "score_tile",
  "files": ["rtl/attn_pkg.sv", "rtl/clock_gate.sv", "rtl/tile_*.sv", "rtl/score_tile.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "score_tile_tb",
    "files": ["tb/fp32_check.sv", "tb/score_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_*.hex", "tests/cases/fp32_vectors.hex"],
    "seconds": 20,
    "plusargs": ["+test=stream", "+test=special", "+test=rising", "+test=reset", "+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/score_tile/config.mk", "sdc": ["constraints/score_tile.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
