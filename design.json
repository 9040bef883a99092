{
  "top": "mahseer_are",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/decode_align_lane.sv",
    "rtl/accumulate_rescale.sv",
    "rtl/bank.sv",
    "rtl/ingress_scheduler.sv",
    "rtl/drain_port.sv",
    "rtl/register_port.sv",
    "rtl/mahseer_are.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mahseer_are_tb",
    "files": ["tb/fakeram7_64x256.sv", "tb/fakeram7_64x28.sv", "tb/are_model.sv", "tb/mahseer_are_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=latency", "+test=datapath", "+test=count",
      "+test=backpressure", "+test=drain", "+test=registers", "+test=reset_core",
      "+test=reset_cfg", "+test=reset_both", "+test=random +seed=1", "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/are_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
