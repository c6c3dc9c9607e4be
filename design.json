{
  "top": "nzega_meu",
  "files": [
    "rtl/meu_pkg.sv",
    "rtl/meu_sync2.sv",
    "rtl/meu_reset_sync.sv",
    "rtl/meu_clock_gate.sv",
    "rtl/meu_gate_check.sv",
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
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_nzega_meu",
    "files": [
      "tb/tb_nzega_meu.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=g64_m1,g64_m4,shrink,test_reset,velocity,phase_low_power,id_decode",
      "+test=short_m,config,errors,config_accept",
      "+test=weather_m16,short_m,width_sweep,velocity +seed=1",
      "+test=config,filter_w,phase_low_power,apply_gap +seed=2",
      "+test=errors,m_over +seed=3",
      "+test=regs,ahb_errors,id_decode +seed=4",
      "+test=resets,test_reset +seed=5",
      "+test=extremes +seed=6 +sweep",
      "+test=resets,extremes +seed=7",
      "+test=workload +seed=8",
      "+test=resets,regs,g64_m4 +seed=9"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": "model/meu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nzega_meu_func.sdc"
    ]
  },
  "goal": {
    "figure": "dwell_cycle_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
