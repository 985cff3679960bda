{
  "top": "dpc_lane",
  "files": [],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpc_lane/config.mk", "sdc": ["constraints/dpc_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
