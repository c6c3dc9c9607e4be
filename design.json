{
  "top": "nzega_meu",
  "files": [
    "rtl/meu_pkg.sv",
    "rtl/meu_sync2.sv",
    "rtl/meu_reset_sync.sv",
    "rtl/meu_clock_gate.sv",
    "rtl/meu_sram_2p.sv",
    "rtl/meu_sram_1p.sv",
    "rtl/meu_log2.sv",
    "rtl/meu_exp2.sv",
    "rtl/meu_vec.sv",
    "rtl/meu_sample_in.sv",
    "rtl/meu_lag_unit.sv",
    "rtl/meu_array_pipe.sv",
    "rtl/meu_acc_slice.sv",
    "rtl/meu_dwell_const.sv",
    "rtl/meu_engine.sv",
    "rtl/meu_phase_window.sv",
    "rtl/meu_phase_unit.sv",
    "rtl/meu_formatter.sv",
    "rtl/meu_regfile.sv",
    "rtl/nzega_meu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_nzega_meu",
    "files": ["tb/tb_nzega_meu.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/meu_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/nzega_meu_func.sdc"]},
  "goal": {"figure": "dwell_cycle_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
