{
  "top": "iqc",
  "files": [
    "build/iqc_1200_fit_eco/src/rtl/iqc_sync.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_reset_sync.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_clock_gate.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_sram_256x64.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_sram_2clk_64x64.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_clkrst.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_regs_chain.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_regs.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_coef_bank.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_corr_delay.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_env_power.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_sqrt.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_poly_powers.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_poly_terms.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_poly_sum.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_corr_conj.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_corr_round.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_corr.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_fb_pack.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_fb_fifo.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_snapshot.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_lag_mag.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_lag.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_pair.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_bin.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_chain.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_est_mac.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_est_div.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_est_solve.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc_est.sv",
    "build/iqc_1200_fit_eco/src/rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.66666,
      "target_ns": 1.66666
    },
    {
      "port": "fb_clk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "build/iqc_1200_fit_eco/src/tb/iqc_model.sv",
      "build/iqc_1200_fit_eco/src/tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pair_phase+gap_updates",
      "+test=corners+fb_sweep+fb_restart+fb_reset_long+est_errors +verilator+seed+100",
      "+test=reset_min+reset_short+resets+reset_lone+axi+survivors+control+busy_snap+release_edge",
      "+test=sources+est_exact+swap+pair_exact+fit_codes",
      "+test=est_errors+est_limits+capture+fb_stall",
      "+test=lag+lag_ramp+lag_image",
      "+test=lag+lag_ramp+lag_image +slot_gaps",
      "+test=est_errors+fit_image+fit_pairs +verilator+seed+10",
      "+test=est_errors+fit_image+fit_refused +verilator+seed+44",
      "+test=est_errors+fit_image+fit_refused +verilator+seed+69",
      "+test=fit_levels +verilator+seed+100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/iqc_1200_fit_eco/src/tb/iqc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/iqc_1200/iqc_func.sdc",
      "constraints/iqc_1200/iqc_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
