{
  "top": "iqc",
  "files": [
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_256x64.sv",
    "rtl/iqc_sram_2clk_64x64.sv",
    "rtl/iqc_clkrst.sv",
    "rtl/iqc_regs_chain.sv",
    "rtl/iqc_regs.sv",
    "rtl/iqc_coef_bank.sv",
    "rtl/iqc_corr_delay.sv",
    "rtl/iqc_env_power.sv",
    "rtl/iqc_sqrt.sv",
    "rtl/iqc_poly_powers.sv",
    "rtl/iqc_poly_terms.sv",
    "rtl/iqc_poly_sum.sv",
    "rtl/iqc_corr_conj.sv",
    "rtl/iqc_corr_round.sv",
    "rtl/iqc_corr.sv",
    "rtl/iqc_fb_pack.sv",
    "rtl/iqc_fb_fifo.sv",
    "rtl/iqc_snapshot.sv",
    "rtl/iqc_lag_mag.sv",
    "rtl/iqc_lag.sv",
    "rtl/iqc_pair.sv",
    "rtl/iqc_bin.sv",
    "rtl/iqc_chain.sv",
    "rtl/iqc_est_mac.sv",
    "rtl/iqc_est_div.sv",
    "rtl/iqc_est_solve.sv",
    "rtl/iqc_est.sv",
    "rtl/iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "axi_clk", "period_ns": 1.77778, "target_ns": 1.77778},
    {"port": "fb_clk", "period_ns": 1.66667, "target_ns": 1.66667}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "fb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "iqc_tb",
    "files": ["tb/iqc_model.sv", "tb/iqc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners+fb_sweep+fb_restart+fb_reset_long",
      "+test=resets+reset_lone",
      "+test=reset_min+reset_short",
      "+test=swap",
      "+test=sources+est_exact",
      "+test=est_errors+est_limits",
      "+test=axi+survivors",
      "+test=capture+fb_stall",
      "+test=lag+lag_ramp",
      "+test=control+busy_snap",
      "+test=release_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/iqc_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/iqc_func.sdc", "constraints/iqc_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
