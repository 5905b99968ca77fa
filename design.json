{
  "top": "tucana_desp",
  "files": [
    "rtl/tucana_pkg.sv",
    "rtl/tucana_le_pkg.sv",
    "rtl/tucana_acq_bank.sv",
    "rtl/tucana_acq_lane.sv",
    "rtl/tucana_acq_replay.sv",
    "rtl/tucana_acq_sums.sv",
    "rtl/tucana_alu.sv",
    "rtl/tucana_axi_slave.sv",
    "rtl/tucana_bus_bridge.sv",
    "rtl/tucana_carrier_nco.sv",
    "rtl/tucana_clock_gate.sv",
    "rtl/tucana_code_arbiter.sv",
    "rtl/tucana_code_fetch.sv",
    "rtl/tucana_code_nco.sv",
    "rtl/tucana_code_window.sv",
    "rtl/tucana_control.sv",
    "rtl/tucana_correlator.sv",
    "rtl/tucana_desp.sv",
    "rtl/tucana_disc.sv",
    "rtl/tucana_gated_register.sv",
    "rtl/tucana_handover_load.sv",
    "rtl/tucana_history_arbiter.sv",
    "rtl/tucana_long_code_gen.sv",
    "rtl/tucana_loop_engine.sv",
    "rtl/tucana_mac.sv",
    "rtl/tucana_microcode.sv",
    "rtl/tucana_peak_tracker.sv",
    "rtl/tucana_regfile.sv",
    "rtl/tucana_register_bank.sv",
    "rtl/tucana_reset_sync.sv",
    "rtl/tucana_sample_path.sv",
    "rtl/tucana_sequencer.sv",
    "rtl/tucana_snapshot_writer.sv",
    "rtl/tucana_sram_256x32.sv",
    "rtl/tucana_sram_512x16.sv",
    "rtl/tucana_sram_512x32.sv",
    "rtl/tucana_sram_512x64.sv",
    "rtl/tucana_sram_64x64.sv",
    "rtl/tucana_symbol_fifo.sv",
    "rtl/tucana_track_chain.sv",
    "rtl/tucana_tracking.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axi_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tucana_desp_tb",
    "files": [
      "tb/tucana_desp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=normal",
      "+test=lanes",
      "+test=dwells",
      "+test=doppler",
      "+test=overlap",
      "+test=sweep",
      "+test=fifo",
      "+test=saturation",
      "+test=resets",
      "+test=epoch",
      "+test=axi",
      "+test=workload"
    ]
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
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/tucana_desp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_handover_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
