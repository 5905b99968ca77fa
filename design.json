{
  "top": "tucana_desp",
  "files": [
    "rtl/tucana_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "axi_clk", "period_ns": 16.667, "target_ns": 16.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tucana_desp_tb",
    "files": ["tb/tucana_desp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tucana_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/tucana_desp.func.sdc"]},
  "goal": {"figure": "bench_handover_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
