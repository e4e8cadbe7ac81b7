{
  "top": "lzd_top",
  "files": ["build/eco3/src/rtl/*/*_pkg.sv", "build/eco3/src/rtl/common/*.sv", "build/eco3/src/rtl/lane/*.sv",
            "build/eco3/src/rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "lzd_top_tb", "files": ["build/eco3/src/tb/lzd_top_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=rule,status_latency,late_free", "+test=rule_broken,literal_rate",
                         "+test=gaps", "+test=short_beat,relay_error", "+test=early_error,freed_lane",
                         "+test=core_reset,core_reset_config",
                         "+test=ring_reset", "+test=ring_frames", "+test=backpressure,round_robin",
                         "+test=formats,format_bind", "+test=mixed,short_tokens"]},
  "spec": "doc/plan.rst",
  "model": "model/lzd_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "lzd_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/lzd_top_func.sdc"]},
  "goal": {"figure": "bench_engine_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
