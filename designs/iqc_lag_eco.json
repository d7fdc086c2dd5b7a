{
  "top": "iqc",
  "files": [
    "build/eco/src/rtl/iqc_sync.sv",
    "build/eco/src/rtl/iqc_reset_sync.sv",
    "build/eco/src/rtl/iqc_clock_gate.sv",
    "build/eco/src/rtl/iqc_sram_256x64.sv",
    "build/eco/src/rtl/iqc_sram_2clk_64x64.sv",
    "build/eco/src/rtl/iqc_clkrst.sv",
    "build/eco/src/rtl/iqc_regs_chain.sv",
    "build/eco/src/rtl/iqc_regs.sv",
    "build/eco/src/rtl/iqc_coef_bank.sv",
    "build/eco/src/rtl/iqc_corr_delay.sv",
    "build/eco/src/rtl/iqc_env_power.sv",
    "build/eco/src/rtl/iqc_sqrt.sv",
    "build/eco/src/rtl/iqc_poly_powers.sv",
    "build/eco/src/rtl/iqc_poly_terms.sv",
    "build/eco/src/rtl/iqc_poly_sum.sv",
    "build/eco/src/rtl/iqc_corr_conj.sv",
    "build/eco/src/rtl/iqc_corr_round.sv",
    "build/eco/src/rtl/iqc_corr.sv",
    "build/eco/src/rtl/iqc_fb_pack.sv",
    "build/eco/src/rtl/iqc_fb_fifo.sv",
    "build/eco/src/rtl/iqc_snapshot.sv",
    "build/eco/src/rtl/iqc_lag_mag.sv",
    "build/eco/src/rtl/iqc_lag.sv",
    "build/eco/src/rtl/iqc_pair.sv",
    "build/eco/src/rtl/iqc_bin.sv",
    "build/eco/src/rtl/iqc_chain.sv",
    "build/eco/src/rtl/iqc_est_mac.sv",
    "build/eco/src/rtl/iqc_est_div.sv",
    "build/eco/src/rtl/iqc_est_solve.sv",
    "build/eco/src/rtl/iqc_est.sv",
    "build/eco/src/rtl/iqc.sv"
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
    "files": ["build/eco/src/tb/iqc_model.sv", "build/eco/src/tb/iqc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners+fb_sweep+fb_restart+fb_reset_long",
      "+test=reset_min+reset_short+resets+reset_lone",
      "+test=sources+est_exact+swap",
      "+test=est_errors+est_limits",
      "+test=axi+survivors+control+busy_snap+release_edge",
      "+test=capture+fb_stall",
      "+test=lag+lag_ramp+lag_image",
      "+test=est_errors +verilator+seed+10",
      "+test=est_errors +verilator+seed+44",
      "+test=est_errors +verilator+seed+69",
      "+test=est_errors +verilator+seed+100"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/iqc_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/iqc_func.sdc", "constraints/iqc_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
