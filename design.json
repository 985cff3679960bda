{
  "top": "vidalia_dpc",
  "files": [],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_cfg", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "clk_scan", "period_ns": null, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/vidalia_dpc/config.mk", "sdc": ["constraints/vidalia_dpc.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
