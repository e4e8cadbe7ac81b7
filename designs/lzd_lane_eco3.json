{
  "top": "lzd_lane",
  "files": ["build/eco3/src/rtl/*/*_pkg.sv", "build/eco3/src/rtl/common/*.sv", "build/eco3/src/rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "lzd_lane_tb", "files": ["build/eco3/src/tb/lzd_lane_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload +also=drop_stream_eco2,cut_end_eco3", "+test=latency +also=drop_chain_eco3",
                         "+test=offsets +also=window,drop_latency", "+test=errors", "+test=snappy", "+test=short",
                         "+test=backpressure", "+test=reset", "+test=random +seed=1", "+test=random +seed=2",
                         "+test=random +seed=3", "+test=tokens +also=drop_next_eco2,drop_token_eco2"]},
  "spec": "doc/plan.rst",
  "model": "model/lzd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/settings.tcl", "sdc": ["constraints/lzd_lane_func.sdc"]},
  "goal": {"figure": "bench_match_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
