{
  "top": "attn_engine",
  "files": ["rtl/attn_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_bit.sv", "rtl/reset_sync.sv",
            "rtl/sram_256x64.sv", "rtl/sram_256x32.sv",
            "rtl/tile_*.sv", "rtl/score_tile.sv",
            "rtl/fill_intake.sv", "rtl/doc_table.sv", "rtl/query_buffer.sv", "rtl/key_buffer.sv",
            "rtl/scheduler_*.sv", "rtl/scheduler.sv", "rtl/key_broadcast.sv", "rtl/out_collect.sv",
            "rtl/ring_registers.sv", "rtl/ring_node.sv", "rtl/attn_engine.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "attn_engine_tb",
    "files": ["tb/fp32_check.sv", "tb/attn_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_*.hex", "tests/cases/fp32_vectors.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=two_sequences", "+test=ring_snapshot", "+test=core_reset",
                 "+test=stat_backpressure", "+test=rising_scores", "+test=ring_reset", "+test=edge_lengths",
                 "+test=special_values", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "score_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/attn_engine/config.mk", "sdc": ["constraints/attn_engine.sdc"]},
  "goal": {"figure": "bench_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
