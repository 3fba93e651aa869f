{
  "top": "hsce",
  "files": ["build/eco/tree/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hsce_tb",
    "files": ["build/eco/tree/tb/hsce_tb.sv"],
    "inc": ["build/eco/tree/tb"],
    "data": ["build/eco/tree/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=grating", "+test=boundary", "+test=frames", "+test=backpressure",
                 "+test=overlap", "+test=density", "+test=input", "+test=resets", "+test=reset_min", "+test=transfer",
                 "+test=claims"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/hsce_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_pixels_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Zip CPU integer divide"]}
}
