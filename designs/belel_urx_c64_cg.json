{
  "top": "belel_urx",
  "files": ["rtl/*.v"],
  "inc": [],
  "defines": ["URX_CHANNELS=64", "URX_CLOCK_GATING"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mac_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "ts_clk", "period_ns": 97.65625, "target_ns": 97.65625},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mac_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "ts_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "belel_urx_tb",
    "files": ["tb/urx_ref_pkg.sv", "tb/belel_urx_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=throughput", "+test=r1", "+test=review", "+test=ordering", "+test=expiry",
                 "+test=errors", "+test=resets", "+test=strays", "+test=contention"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/urx_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_packet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
