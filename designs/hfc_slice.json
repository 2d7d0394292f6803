{
  "top": "hfc_slice",
  "files": ["rtl/lib/*.v", "rtl/slice/*.v"],
  "inc": ["rtl/slice"],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hfc_tb",
    "files": ["rtl/top/*.v", "tb/models/fakeram7_256x256.v", "tb/models/fakeram7_256x32.v", "tb/hfc_tb.sv"],
    "inc": ["rtl/slice"],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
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
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hfc_slice/config.mk", "sdc": ["constraints/hfc_slice.flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
