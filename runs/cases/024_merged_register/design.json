{
  "top": "toy_min",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8417, "target_ns": 0.8417}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
