{
  "top": "burrow_rhe",
  "files": [
    "rtl/rhe_pkg.sv",
    "rtl/burrow_rhe.sv",
    "rtl/rhe_config.sv",
    "rtl/rhe_census.sv",
    "rtl/rhe_warp.sv",
    "rtl/rhe_plane.sv",
    "rtl/rhe_recip.sv",
    "rtl/rhe_band.sv",
    "rtl/rhe_bank.sv",
    "rtl/rhe_issue.sv",
    "rtl/rhe_back.sv",
    "rtl/rhe_search.sv",
    "rtl/rhe_triangulate.sv",
    "rtl/rhe_filter.sv",
    "rtl/rhe_output.sv",
    "rtl/rhe_clock_gate.sv",
    "rtl/rhe_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "burrow_rhe_tb",
    "files": ["tb/burrow_rhe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset +reset_edges=5",
      "+test=frame",
      "+test=strip_bottom",
      "+test=out_of_band",
      "+test=outer_strip",
      "+test=packet_errors",
      "+test=extremes",
      "+test=backpressure",
      "+test=res_ready"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rhe_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/burrow_rhe_func.sdc"]
  },
  "goal": {"figure": "bench_points_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
