{
  "top": "mvb",
  "files": [
    "rtl/mvb_pkg.sv",
    "rtl/mvb_sync.sv",
    "rtl/mvb_reset_sync.sv",
    "rtl/mvb_clock_gate.sv",
    "rtl/mvb_sram.sv",
    "rtl/mvb_bank.sv",
    "rtl/mvb_xbar.sv",
    "rtl/mvb_lane.sv",
    "rtl/mvb_scoreboard.sv",
    "rtl/mvb_write.sv",
    "rtl/mvb_fill.sv",
    "rtl/mvb_regs.sv",
    "rtl/mvb_csr_bridge.sv",
    "rtl/mvb_bist.sv",
    "rtl/mvb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "csr_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mvb_tb",
    "files": ["tb/fakeram_256x128.sv", "tb/mvb_model.sv", "tb/mvb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=backpressure",
      "+test=conflicts",
      "+test=scoreboard",
      "+test=window",
      "+test=layer",
      "+test=bist",
      "+test=tmvp",
      "+test=fill",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mvb_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/mvb_func.sdc"]},
  "goal": {"figure": "bench_fetches_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
