// Envelope-tracking-aware IQ image corrector for two uplink chains.
module iqc #(
  parameter int POLY_ORDER = 2
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        fb_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        fb_rst_n,

  // TEST
  // Scan is stitched after synthesis, so scan_en and scan_in have no reader in the RTL.
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // FRONT END
  input  logic [15:0] dfe0_i,
  input  logic [15:0] dfe0_q,
  input  logic        dfe0_valid,
  input  logic [15:0] dfe1_i,
  input  logic [15:0] dfe1_q,
  input  logic        dfe1_valid,

  // DAC
  output logic [15:0] dac0_i,
  output logic [15:0] dac0_q,
  output logic        dac0_valid,
  output logic [15:0] dac1_i,
  output logic [15:0] dac1_q,
  output logic        dac1_valid,

  // ENVELOPE
  output logic [11:0] env0_level,
  output logic        env0_valid,
  output logic [11:0] env1_level,
  output logic        env1_valid,

  // FEEDBACK
  input  logic [63:0] fb0_data,
  input  logic [1:0]  fb0_valid,
  input  logic [63:0] fb1_data,
  input  logic [1:0]  fb1_valid,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  // Resets
  logic             core_rst;
  logic             core_hold;
  logic             core_axi_rst;
  logic             core_fb_rst;
  logic             axi_rst;
  logic             axi_core_rst;
  logic             axi_core_pend;
  logic             fb_rst;
  logic             fb_core_rst;

  // Registers to chains
  logic [1:0]       cfg_src;
  logic [1:0]       cfg_freeze;
  logic [1:0][8:0]  cfg_loop_delay;
  logic [1:0][12:0] cfg_capture_len;
  logic [1:0][7:0]  cfg_pair_spacing;
  logic [1:0][31:0] cfg_lag_min_energy;
  logic [1:0][3:0]  cfg_max_captures;
  logic [1:0][8:0]  cfg_snap_index;
  logic [1:0]       sw_wr_toggle;
  logic [1:0][3:0]  sw_wr_addr;
  logic [1:0][17:0] sw_wr_data;
  logic [1:0]       sw_swap_toggle;
  logic [1:0]       fifo_clear_toggle;
  logic [1:0]       snap_rd_toggle;
  logic [1:0]       sw_rd_active;
  logic [1:0][3:0]  sw_rd_addr;

  // Chains to registers
  logic [1:0]       shadow_complete;
  logic [1:0]       src_effective;
  logic [1:0]       capture_busy;
  logic [1:0]       collect_busy;
  logic [1:0]       ring_ready;
  logic [1:0][3:0]  capture_code;
  logic [1:0]       lag_none;
  logic [1:0][3:0]  lag;
  logic [1:0][17:0] sw_rd_data;
  logic [1:0][31:0] swap_index;
  logic [1:0][63:0] bin_count;
  logic [1:0][8:0]  snap_head;
  logic [1:0][31:0] snap_data;
  logic [1:0]       snap_ack_toggle;
  logic [1:0][5:0]  event_toggle;

  // Registers and estimator
  logic             est_chain;
  logic             est_auto;
  logic [2:0]       est_mu_shift;
  logic [5:0]       est_min_pairs;
  logic [15:0]      est_min_weight;
  logic [15:0]      est_cond_frac;
  logic             est_start;
  logic             est_stop;
  logic             est_busy;
  logic [3:0]       est_code;
  logic [7:0]       est_measured_bins;
  logic [15:0]      est_updates;
  logic             est_done_pulse;
  logic             est_error_pulse;

  // Estimator and chains
  logic [1:0]       est_collect_start_toggle;
  logic [1:0]       est_collect_stop_toggle;
  logic [1:0]       est_bin_rd_toggle;
  logic [7:0]       est_bin_rd_addr;
  logic [1:0]       est_wr_toggle;
  logic [3:0]       est_wr_addr;
  logic [17:0]      est_wr_data;
  logic [1:0]       est_swap_toggle;
  logic [1:0]       est_load_busy;
  logic [3:0]       est_coef_rd_addr;
  logic [1:0]       est_collect_done_toggle;
  logic [1:0][3:0]  est_collect_code;
  logic [1:0][63:0] est_bin_rd_data;
  logic [1:0]       est_bin_rd_ack_toggle;
  logic [1:0][17:0] est_coef_rd_data;
  logic [1:0]       est_swap_ack_toggle;
  logic [1:0][1:0]  est_swap_code;

  // RESETS
  iqc_clkrst u_clkrst (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .fb_clk        (fb_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fb_rst_n      (fb_rst_n),
    .core_rst      (core_rst),
    .core_hold     (core_hold),
    .core_axi_rst  (core_axi_rst),
    .core_fb_rst   (core_fb_rst),
    .axi_rst       (axi_rst),
    .axi_core_rst  (axi_core_rst),
    .axi_core_pend (axi_core_pend),
    .fb_rst        (fb_rst),
    .fb_core_rst   (fb_core_rst)
  );

  // REGISTERS
  iqc_regs #(
    .POLY_ORDER (POLY_ORDER)
  ) u_regs (
    .axi_clk            (axi_clk),
    .axi_rst            (axi_rst),
    .axi_core_rst       (axi_core_rst),
    .axi_core_pend      (axi_core_pend),
    .core_fb_rst        (core_fb_rst),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .est_chain          (est_chain),
    .est_auto           (est_auto),
    .est_mu_shift       (est_mu_shift),
    .est_min_pairs      (est_min_pairs),
    .est_min_weight     (est_min_weight),
    .est_cond_frac      (est_cond_frac),
    .est_start          (est_start),
    .est_stop           (est_stop),
    .est_busy           (est_busy),
    .est_code           (est_code),
    .est_measured_bins  (est_measured_bins),
    .est_updates        (est_updates),
    .est_done_pulse     (est_done_pulse),
    .est_error_pulse    (est_error_pulse),
    .cfg_src            (cfg_src),
    .cfg_freeze         (cfg_freeze),
    .cfg_loop_delay     (cfg_loop_delay),
    .cfg_capture_len    (cfg_capture_len),
    .cfg_pair_spacing   (cfg_pair_spacing),
    .cfg_lag_min_energy (cfg_lag_min_energy),
    .cfg_max_captures   (cfg_max_captures),
    .cfg_snap_index     (cfg_snap_index),
    .sw_wr_toggle       (sw_wr_toggle),
    .sw_wr_addr         (sw_wr_addr),
    .sw_wr_data         (sw_wr_data),
    .sw_swap_toggle     (sw_swap_toggle),
    .fifo_clear_toggle  (fifo_clear_toggle),
    .snap_rd_toggle     (snap_rd_toggle),
    .sw_rd_active       (sw_rd_active),
    .sw_rd_addr         (sw_rd_addr),
    .shadow_complete    (shadow_complete),
    .src_effective      (src_effective),
    .capture_busy       (capture_busy),
    .collect_busy       (collect_busy),
    .ring_ready         (ring_ready),
    .capture_code       (capture_code),
    .lag_none           (lag_none),
    .lag                (lag),
    .sw_rd_data         (sw_rd_data),
    .swap_index         (swap_index),
    .bin_count          (bin_count),
    .snap_head          (snap_head),
    .snap_data          (snap_data),
    .snap_ack_toggle    (snap_ack_toggle),
    .event_toggle       (event_toggle)
  );

  // ESTIMATOR
  iqc_est #(
    .POLY_ORDER (POLY_ORDER)
  ) u_est (
    .axi_clk              (axi_clk),
    .axi_rst              (axi_rst),
    .axi_core_pend        (axi_core_pend),
    .test_mode            (test_mode),
    .cfg_chain            (est_chain),
    .cfg_auto             (est_auto),
    .cfg_mu_shift         (est_mu_shift),
    .cfg_min_pairs        (est_min_pairs),
    .cfg_min_weight       (est_min_weight),
    .cfg_cond_frac        (est_cond_frac),
    .cmd_start            (est_start),
    .cmd_stop             (est_stop),
    .busy                 (est_busy),
    .code                 (est_code),
    .measured_bins        (est_measured_bins),
    .updates              (est_updates),
    .done_pulse           (est_done_pulse),
    .error_pulse          (est_error_pulse),
    .collect_start_toggle (est_collect_start_toggle),
    .collect_stop_toggle  (est_collect_stop_toggle),
    .bin_rd_toggle        (est_bin_rd_toggle),
    .bin_rd_addr          (est_bin_rd_addr),
    .wr_toggle            (est_wr_toggle),
    .wr_addr              (est_wr_addr),
    .wr_data              (est_wr_data),
    .swap_toggle          (est_swap_toggle),
    .load_busy            (est_load_busy),
    .coef_rd_addr         (est_coef_rd_addr),
    .collect_done_toggle  (est_collect_done_toggle),
    .collect_code         (est_collect_code),
    .bin_count            (bin_count),
    .bin_rd_data          (est_bin_rd_data),
    .bin_rd_ack_toggle    (est_bin_rd_ack_toggle),
    .coef_rd_data         (est_coef_rd_data),
    .swap_ack_toggle      (est_swap_ack_toggle),
    .swap_code            (est_swap_code)
  );

  // CHAINS
  iqc_chain #(
    .POLY_ORDER (POLY_ORDER)
  ) u_chain0 (
    .core_clk                 (core_clk),
    .fb_clk                   (fb_clk),
    .core_rst                 (core_rst),
    .core_hold                (core_hold),
    .fb_rst                   (fb_rst),
    .core_fb_rst              (core_fb_rst),
    .fb_core_rst              (fb_core_rst),
    .core_axi_rst             (core_axi_rst),
    .test_mode                (test_mode),
    .dfe_i                    (dfe0_i),
    .dfe_q                    (dfe0_q),
    .dfe_valid                (dfe0_valid),
    .dac_i                    (dac0_i),
    .dac_q                    (dac0_q),
    .dac_valid                (dac0_valid),
    .env_level                (env0_level),
    .env_valid                (env0_valid),
    .fb_data                  (fb0_data),
    .fb_valid                 (fb0_valid),
    .cfg_src                  (cfg_src[0]),
    .cfg_freeze               (cfg_freeze[0]),
    .cfg_loop_delay           (cfg_loop_delay[0]),
    .cfg_capture_len          (cfg_capture_len[0]),
    .cfg_pair_spacing         (cfg_pair_spacing[0]),
    .cfg_lag_min_energy       (cfg_lag_min_energy[0]),
    .cfg_max_captures         (cfg_max_captures[0]),
    .cfg_snap_index           (cfg_snap_index[0]),
    .sw_wr_toggle             (sw_wr_toggle[0]),
    .sw_wr_addr               (sw_wr_addr[0]),
    .sw_wr_data               (sw_wr_data[0]),
    .sw_swap_toggle           (sw_swap_toggle[0]),
    .fifo_clear_toggle        (fifo_clear_toggle[0]),
    .snap_rd_toggle           (snap_rd_toggle[0]),
    .sw_rd_active             (sw_rd_active[0]),
    .sw_rd_addr               (sw_rd_addr[0]),
    .shadow_complete          (shadow_complete[0]),
    .src_effective            (src_effective[0]),
    .capture_busy             (capture_busy[0]),
    .collect_busy             (collect_busy[0]),
    .ring_ready               (ring_ready[0]),
    .capture_code             (capture_code[0]),
    .lag_none                 (lag_none[0]),
    .lag                      (lag[0]),
    .sw_rd_data               (sw_rd_data[0]),
    .swap_index               (swap_index[0]),
    .bin_count                (bin_count[0]),
    .snap_head                (snap_head[0]),
    .snap_data                (snap_data[0]),
    .snap_ack_toggle          (snap_ack_toggle[0]),
    .event_toggle             (event_toggle[0]),
    .est_collect_start_toggle (est_collect_start_toggle[0]),
    .est_collect_stop_toggle  (est_collect_stop_toggle[0]),
    .est_bin_rd_toggle        (est_bin_rd_toggle[0]),
    .est_bin_rd_addr          (est_bin_rd_addr),
    .est_wr_toggle            (est_wr_toggle[0]),
    .est_wr_addr              (est_wr_addr),
    .est_wr_data              (est_wr_data),
    .est_swap_toggle          (est_swap_toggle[0]),
    .est_load_busy            (est_load_busy[0]),
    .est_coef_rd_addr         (est_coef_rd_addr),
    .est_collect_done_toggle  (est_collect_done_toggle[0]),
    .est_collect_code         (est_collect_code[0]),
    .est_bin_rd_data          (est_bin_rd_data[0]),
    .est_bin_rd_ack_toggle    (est_bin_rd_ack_toggle[0]),
    .est_coef_rd_data         (est_coef_rd_data[0]),
    .est_swap_ack_toggle      (est_swap_ack_toggle[0]),
    .est_swap_code            (est_swap_code[0])
  );

  iqc_chain #(
    .POLY_ORDER (POLY_ORDER)
  ) u_chain1 (
    .core_clk                 (core_clk),
    .fb_clk                   (fb_clk),
    .core_rst                 (core_rst),
    .core_hold                (core_hold),
    .fb_rst                   (fb_rst),
    .core_fb_rst              (core_fb_rst),
    .fb_core_rst              (fb_core_rst),
    .core_axi_rst             (core_axi_rst),
    .test_mode                (test_mode),
    .dfe_i                    (dfe1_i),
    .dfe_q                    (dfe1_q),
    .dfe_valid                (dfe1_valid),
    .dac_i                    (dac1_i),
    .dac_q                    (dac1_q),
    .dac_valid                (dac1_valid),
    .env_level                (env1_level),
    .env_valid                (env1_valid),
    .fb_data                  (fb1_data),
    .fb_valid                 (fb1_valid),
    .cfg_src                  (cfg_src[1]),
    .cfg_freeze               (cfg_freeze[1]),
    .cfg_loop_delay           (cfg_loop_delay[1]),
    .cfg_capture_len          (cfg_capture_len[1]),
    .cfg_pair_spacing         (cfg_pair_spacing[1]),
    .cfg_lag_min_energy       (cfg_lag_min_energy[1]),
    .cfg_max_captures         (cfg_max_captures[1]),
    .cfg_snap_index           (cfg_snap_index[1]),
    .sw_wr_toggle             (sw_wr_toggle[1]),
    .sw_wr_addr               (sw_wr_addr[1]),
    .sw_wr_data               (sw_wr_data[1]),
    .sw_swap_toggle           (sw_swap_toggle[1]),
    .fifo_clear_toggle        (fifo_clear_toggle[1]),
    .snap_rd_toggle           (snap_rd_toggle[1]),
    .sw_rd_active             (sw_rd_active[1]),
    .sw_rd_addr               (sw_rd_addr[1]),
    .shadow_complete          (shadow_complete[1]),
    .src_effective            (src_effective[1]),
    .capture_busy             (capture_busy[1]),
    .collect_busy             (collect_busy[1]),
    .ring_ready               (ring_ready[1]),
    .capture_code             (capture_code[1]),
    .lag_none                 (lag_none[1]),
    .lag                      (lag[1]),
    .sw_rd_data               (sw_rd_data[1]),
    .swap_index               (swap_index[1]),
    .bin_count                (bin_count[1]),
    .snap_head                (snap_head[1]),
    .snap_data                (snap_data[1]),
    .snap_ack_toggle          (snap_ack_toggle[1]),
    .event_toggle             (event_toggle[1]),
    .est_collect_start_toggle (est_collect_start_toggle[1]),
    .est_collect_stop_toggle  (est_collect_stop_toggle[1]),
    .est_bin_rd_toggle        (est_bin_rd_toggle[1]),
    .est_bin_rd_addr          (est_bin_rd_addr),
    .est_wr_toggle            (est_wr_toggle[1]),
    .est_wr_addr              (est_wr_addr),
    .est_wr_data              (est_wr_data),
    .est_swap_toggle          (est_swap_toggle[1]),
    .est_load_busy            (est_load_busy[1]),
    .est_coef_rd_addr         (est_coef_rd_addr),
    .est_collect_done_toggle  (est_collect_done_toggle[1]),
    .est_collect_code         (est_collect_code[1]),
    .est_bin_rd_data          (est_bin_rd_data[1]),
    .est_bin_rd_ack_toggle    (est_bin_rd_ack_toggle[1]),
    .est_coef_rd_data         (est_coef_rd_data[1]),
    .est_swap_ack_toggle      (est_swap_ack_toggle[1]),
    .est_swap_code            (est_swap_code[1])
  );

  // CHECKS
  // No request toggle toward a chain may move at an axi_clk edge that sees the core reset
  // pending. The chain's copy of each toggle follows it through the chain's own reset, so
  // such a move would reach the chain as a request before that reset.
  assert property (@(posedge axi_clk) disable iff (axi_rst)
    axi_core_pend |=> $stable({sw_wr_toggle, sw_swap_toggle, fifo_clear_toggle, snap_rd_toggle,
                               est_collect_start_toggle, est_collect_stop_toggle, est_bin_rd_toggle,
                               est_wr_toggle, est_swap_toggle}));

  // SCAN
  assign scan_out = '0;

endmodule
