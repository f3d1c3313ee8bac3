{
  "top": "prp",
  "files": [
    "rtl/prp_pkg.sv",
    "rtl/prp_clock_gate.sv",
    "rtl/prp_clock_mux.sv",
    "rtl/prp_reset_sync.sv",
    "rtl/prp_sync.sv",
    "rtl/prp_reset_link.sv",
    "rtl/prp_sram_2p_512x32.sv",
    "rtl/prp_sram_1p_512x32.sv",
    "rtl/prp_sram_1p_64x64.sv",
    "rtl/corr_sram_1p_512x64.sv",
    "rtl/corr_front.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_rotator.sv",
    "rtl/corr_lag_cell.sv",
    "rtl/corr_lag_bank.sv",
    "rtl/corr_power.sv",
    "rtl/corr_profile.sv",
    "rtl/prp_corr.sv",
    "rtl/prp_clocks.sv",
    "rtl/prp_timebase.sv",
    "rtl/prp_capture.sv",
    "rtl/prp_host_link.sv",
    "rtl/prp_config.sv",
    "rtl/prp_replay.sv",
    "rtl/prp_first_path.sv",
    "rtl/prp_ranging.sv",
    "rtl/prp_report.sv",
    "rtl/prp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_smp", "period_ns": 32.552, "target_ns": 32.552},
    {"port": "clk_host", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_host_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prp_tb",
    "files": ["tb/prp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_host",
      "+test=midpass",
      "+test=cfg_events",
      "+test=tx_epoch",
      "+test=timeout",
      "+test=packets",
      "+test=losses"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "prp_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/prp/config.mk", "sdc": ["constraints/prp_func.sdc"]},
  "goal": {"figure": "bench_occasion_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
