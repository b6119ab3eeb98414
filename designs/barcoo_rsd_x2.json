{
  "top": "barcoo_rsd",
  "files": [
    "rtl/barcoo_pkg.sv",
    "rtl/barcoo_*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_aclk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": true}
  ],
  "defines": {"BARCOO_NUM_ENGINES": "2"},
  "bench": {
    "top": "barcoo_rsd_tb",
    "defines": {"BARCOO_NUM_ENGINES": "2"},
    "files": ["tb/barcoo_ref_pkg.sv", "tb/barcoo_rsd_scoreboard_pkg.sv", "tb/barcoo_rsd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=spacing",
      "+test=protocol",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=modes",
      "+test=scan_pulse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/barcoo_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/barcoo_rsd/config.tcl",
    "sdc": ["constraints/barcoo_rsd.func.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_codeword", "claimed": 64},
  "lineage": {"kind": "own", "documents": ["Design Architecture and Implementation of a High Throughput Low Latency Reed-Solomon Decoder"]}
}
