{
  "top": "cbr_demap",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88888, "target_ns": 0.88888},
    {"port": "lane0_clk", "period_ns": 2.8835, "target_ns": 2.8835},
    {"port": "lane1_clk", "period_ns": 2.8835, "target_ns": 2.8835},
    {"port": "lane2_clk", "period_ns": 2.8835, "target_ns": 2.8835},
    {"port": "lane3_clk", "period_ns": 2.8835, "target_ns": 2.8835},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cbr_demap_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": ["fakeregfile_32x46", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cbr_demap_func.sdc"]},
  "goal": {"figure": "bench_accept_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
