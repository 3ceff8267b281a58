{
  "top": "wesel_trk",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wesel_trk_tb",
    "files": [
      "tb/wesel_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ahb +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=both_reset +seed=1",
      "+test=random_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=malformed +seed=1",
      "+test=scenes,reinit,subpixel_reset +seed=1",
      "+test=config +seed=1",
      "+test=peak +seed=1"
    ],
    "defines": [
      "TRK_SYNC_JITTER"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model/frame.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
