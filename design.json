{
  "top": "peipus_se",
  "files": [],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.893, "target_ns": 0.893}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {"top": "peipus_se_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": []},
  "spec": "doc/plan.rst",
  "model": "model/peipus_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/peipus_se_func.sdc"]},
  "goal": {"figure": "block_cycles_at_16_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
