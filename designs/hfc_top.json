{
  "top": "hfc_top",
  "files": ["rtl/lib/*.v", "rtl/slice/*.v", "rtl/top/*.v"],
  "inc": ["rtl/slice"],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hfc_tb",
    "files": ["tb/hfc_tb.sv"],
    "inc": ["rtl/slice"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank +seed=2",
      "+test=epoch +seed=3",
      "+test=readout +seed=4",
      "+test=set_conflict +seed=5",
      "+test=tree_rewrite +seed=6",
      "+test=apb_errors +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_min +seed=11",
      "+test=latency +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hfc_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeram_256x64", "hfc_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/hfc_top/config.mk", "sdc": ["constraints/hfc_top.flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
