// One uplink chain: correction datapath, coefficient banks, feedback capture and binning.
module iqc_chain #(
  parameter int POLY_ORDER = 3
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        fb_clk,
  input  logic        core_rst,                  // core reset in the core domain
  input  logic        fb_rst,                    // feedback reset in the feedback domain
  input  logic        core_fb_rst,               // feedback reset in the core domain
  input  logic        fb_core_rst,               // core reset in the feedback domain
  input  logic        core_axi_rst,              // AXI reset in the core domain
  input  logic        test_mode,

  // FRONT END
  input  logic [15:0] dfe_i,
  input  logic [15:0] dfe_q,
  input  logic        dfe_valid,

  // DAC
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic        dac_valid,

  // ENVELOPE
  output logic [11:0] env_level,
  output logic        env_valid,

  // FEEDBACK
  input  logic [63:0] fb_data,                   // {q1, i1, q0, i0}
  input  logic [1:0]  fb_valid,

  // CONFIGURATION LEVELS FROM AXI_CLK FLOPS
  input  logic        cfg_src,
  input  logic        cfg_freeze,
  input  logic [8:0]  cfg_loop_delay,
  input  logic [12:0] cfg_capture_len,
  input  logic [7:0]  cfg_pair_spacing,
  input  logic [31:0] cfg_lag_min_energy,
  input  logic [3:0]  cfg_max_captures,
  input  logic [8:0]  cfg_snap_index,

  // SOFTWARE REQUESTS, TOGGLES WITH HELD ADDRESS AND DATA
  input  logic        sw_wr_toggle,
  input  logic [3:0]  sw_wr_addr,                // 2k + part, part 0 real, 1 imaginary
  input  logic [17:0] sw_wr_data,
  input  logic        sw_swap_toggle,
  input  logic        fifo_clear_toggle,
  input  logic        snap_rd_toggle,            // reads slot cfg_snap_index
  input  logic        sw_rd_active,              // coefficient read select, 0 shadow, 1 active
  input  logic [3:0]  sw_rd_addr,

  // STATUS TO THE REGISTERS, CORE_CLK LEVELS
  output logic        shadow_complete,
  output logic        src_effective,
  output logic        capture_busy,
  output logic        collect_busy,
  output logic        ring_ready,
  output logic [3:0]  capture_code,
  output logic        lag_none,
  output logic [3:0]  lag,                       // signed
  output logic [17:0] sw_rd_data,
  output logic [31:0] swap_index,
  output logic [63:0] bin_count,                 // 8 bits a bin, bin b at [8b +: 8]
  output logic [8:0]  snap_head,
  output logic [31:0] snap_data,                 // {q, i}, valid when snap_ack_toggle changes
  output logic        snap_ack_toggle,
  output logic [5:0]  event_toggle,              // IRQ_STATUS bit order of one chain

  // ESTIMATOR REQUESTS FROM AXI_CLK FLOPS
  input  logic        est_collect_start_toggle,
  input  logic        est_collect_stop_toggle,
  input  logic        est_bin_rd_toggle,
  input  logic [7:0]  est_bin_rd_addr,           // {bin, slot}
  input  logic        est_wr_toggle,
  input  logic [3:0]  est_wr_addr,
  input  logic [17:0] est_wr_data,
  input  logic        est_swap_toggle,
  input  logic        est_load_busy,
  input  logic [3:0]  est_coef_rd_addr,          // active bank

  // ESTIMATOR RESULTS, CORE_CLK
  output logic        est_collect_done_toggle,
  output logic [3:0]  est_collect_code,          // CAPTURE_CODE of the last capture, bins in bin_count
  output logic [63:0] est_bin_rd_data,           // {z_q, z_i, x_q, x_i}
  output logic        est_bin_rd_ack_toggle,
  output logic [17:0] est_coef_rd_data,
  output logic        est_swap_ack_toggle,
  output logic [1:0]  est_swap_code              // 0 done, 1 incomplete, 2 cancelled, 3 dropped
);

  assign dac_i = '0;
  assign dac_q = '0;
  assign dac_valid = 1'b0;
  assign env_level = '0;
  assign env_valid = 1'b0;
  assign shadow_complete = 1'b0;
  assign src_effective = 1'b0;
  assign capture_busy = 1'b0;
  assign collect_busy = 1'b0;
  assign ring_ready = 1'b0;
  assign capture_code = '0;
  assign lag_none = 1'b0;
  assign lag = '0;
  assign sw_rd_data = '0;
  assign swap_index = '0;
  assign bin_count = '0;
  assign snap_head = '0;
  assign snap_data = '0;
  assign snap_ack_toggle = 1'b0;
  assign event_toggle = '0;
  assign est_collect_done_toggle = 1'b0;
  assign est_collect_code = '0;
  assign est_bin_rd_data = '0;
  assign est_bin_rd_ack_toggle = 1'b0;
  assign est_coef_rd_data = '0;
  assign est_swap_ack_toggle = 1'b0;
  assign est_swap_code = '0;

endmodule
