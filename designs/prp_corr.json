{
  "top": "prp_corr",
  "files": [
    "rtl/prp_pkg.sv",
    "rtl/prp_clock_gate.sv",
    "rtl/prp_reset_sync.sv",
    "rtl/prp_sync.sv",
    "rtl/corr_sram_1p_512x64.sv",
    "rtl/corr_front.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_rotator.sv",
    "rtl/corr_lag_cell.sv",
    "rtl/corr_lag_bank.sv",
    "rtl/corr_power.sv",
    "rtl/corr_profile.sv",
    "rtl/prp_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "prp_corr_tb",
    "files": ["tb/prp_corr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=abort",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/prp_corr/config.mk", "sdc": ["constraints/prp_corr_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
