{
  "top": "dscd",
  "files": ["rtl/dscd_pkg.sv", "rtl/dscd.sv"],
  "inc": [],
  "clocks": [
    {"port": "dsc_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pix_clk", "period_ns": 1.6835, "target_ns": 1.6835},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsc_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "pix_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/dscd_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/dscd/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_decode_gpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
