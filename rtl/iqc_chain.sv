// One uplink chain: correction datapath, coefficient banks, feedback capture and binning.
module iqc_chain #(
  parameter int POLY_ORDER = 3
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        fb_clk,
  input  logic        core_rst,                  // core reset, registered here before use
  input  logic        core_hold,                 // core reset from its first synchronized sample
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

  // LOCAL RESETS
  logic                capture_reset;
  logic                datapath_reset;
  logic                bank_reset;

  // AXI_CLK TOGGLES
  localparam int REQUESTS = 9;

  logic [REQUESTS-1:0] request_toggle;
  logic [REQUESTS-1:0] request_seen;
  logic [REQUESTS-1:0] request;
  logic                sw_wr;
  logic                sw_swap;
  logic                fifo_clear;
  logic                snap_rd;
  logic                est_collect_start;
  logic                est_collect_stop;
  logic                est_bin_rd;
  logic                est_wr;
  logic                est_swap;

  // REFERENCE
  logic [31:0]         ref_index;
  logic                ref_low_full;             // ref_index[15:0] is all ones
  logic [15:0]         ref_i;
  logic [15:0]         ref_q;
  logic                ref_valid;
  logic [(POLY_ORDER + 1) * 36 - 1:0] coef_active;

  // BANK EVENTS
  logic                swap_done;
  logic                swap_refused;
  logic                dropped_sw;
  logic                dropped_est;
  logic                est_swap_ack;
  logic [1:0]          est_swap_result;

  // FEEDBACK
  logic                fb_side_reset;
  logic                core_side_reset;
  logic                packed_valid;
  logic [63:0]         packed_word;
  logic                drain;
  logic                fb_word_valid;
  logic [63:0]         fb_word;
  logic                overflow;
  logic                fifo_clearing;

  // RING AND CAPTURE
  logic [31:0]         ring_head;
  logic                capture_rd_req;
  logic [7:0]          capture_rd_addr;
  logic                capture_rd_grant;
  logic                capture_rd_valid;
  logic [63:0]         capture_rd_data;
  logic                bin_clear;
  logic                collect_restart;
  logic                pair_valid;
  logic [31:0]         pair_x;
  logic [31:0]         pair_z;
  logic                bin_busy;
  logic                all_full;
  logic                capture_abort;
  logic                collect_done;

  // LOCAL RESETS
  // One copy for each large unit, so that every reset tree starts next to its loads.
  always_ff @(posedge core_clk) begin
    capture_reset <= core_rst;
    datapath_reset <= core_rst;
    bank_reset <= core_rst;
  end

  // TOGGLE RECEIVERS
  // The copy follows the toggle in every cycle, also in reset, so a reset on either
  // side gives no pulse. Requests that arrive during a reset are lost.
  assign request_toggle = {
    est_swap_toggle,
    est_wr_toggle,
    est_bin_rd_toggle,
    est_collect_stop_toggle,
    est_collect_start_toggle,
    snap_rd_toggle,
    fifo_clear_toggle,
    sw_swap_toggle,
    sw_wr_toggle
  };

  always_ff @(posedge core_clk) begin
    request_seen <= request_toggle;
  end

  assign request = (request_toggle ^ request_seen) & {REQUESTS{!capture_reset && !core_axi_rst}};

  assign sw_wr = request[0];
  assign sw_swap = request[1];
  assign fifo_clear = request[2];
  assign snap_rd = request[3];
  assign est_collect_start = request[4];
  assign est_collect_stop = request[5];
  assign est_bin_rd = request[6];
  assign est_wr = request[7];
  assign est_swap = request[8];

  // REFERENCE INDEX
  // All ones in reset, so the first sample taken after it has index 0. The upper half
  // takes its carry from a flag registered one cycle ahead, to keep the increment short.
  always_ff @(posedge core_clk) begin
    if (capture_reset) begin
      ref_index <= '1;
      ref_low_full <= 1'b1;
    end else begin
      ref_index[15:0] <= ref_index[15:0] + 16'd1;
      ref_low_full <= (ref_index[15:0] == 16'hfffe);
      if (ref_low_full) begin
        ref_index[31:16] <= ref_index[31:16] + 16'd1;
      end
    end
  end

  // CORRECTION DATAPATH
  iqc_corr #(
    .POLY_ORDER (POLY_ORDER)
  ) u_corr (
    .core_clk    (core_clk),
    .core_rst    (datapath_reset),
    .dfe_i       (dfe_i),
    .dfe_q       (dfe_q),
    .dfe_valid   (dfe_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .ref_valid   (ref_valid),
    .coef_active (coef_active),
    .env_level   (env_level),
    .env_valid   (env_valid),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_valid   (dac_valid)
  );

  // COEFFICIENT BANKS
  iqc_coef_bank #(
    .POLY_ORDER (POLY_ORDER)
  ) u_coef_bank (
    .core_clk          (core_clk),
    .core_rst          (bank_reset),
    .src               (cfg_src),
    .est_load_busy     (est_load_busy),
    .src_effective     (src_effective),
    .sw_wr             (sw_wr),
    .sw_addr           (sw_wr_addr),
    .sw_data           (sw_wr_data),
    .sw_swap           (sw_swap),
    .est_wr            (est_wr),
    .est_addr          (est_wr_addr),
    .est_data          (est_wr_data),
    .est_swap          (est_swap),
    .est_collect_start (est_collect_start),
    .collect_restart   (collect_restart),
    .ref_index         (ref_index),
    .coef_active       (coef_active),
    .shadow_complete   (shadow_complete),
    .swap_index        (swap_index),
    .swap_done         (swap_done),
    .swap_refused      (swap_refused),
    .dropped_sw        (dropped_sw),
    .dropped_est       (dropped_est),
    .est_swap_ack      (est_swap_ack),
    .est_swap_code     (est_swap_result),
    .sw_rd_active      (sw_rd_active),
    .sw_rd_addr        (sw_rd_addr),
    .sw_rd_data        (sw_rd_data),
    .est_rd_addr       (est_coef_rd_addr),
    .est_rd_data       (est_coef_rd_data)
  );

  // FEEDBACK
  assign fb_side_reset = fb_rst || fb_core_rst;
  assign core_side_reset = core_hold || core_fb_rst;

  iqc_fb_pack u_fb_pack (
    .fb_clk     (fb_clk),
    .reset      (fb_side_reset),
    .fb_data    (fb_data),
    .fb_valid   (fb_valid),
    .word_valid (packed_valid),
    .word       (packed_word)
  );

  iqc_fb_fifo u_fb_fifo (
    .fb_clk       (fb_clk),
    .fb_reset     (fb_side_reset),
    .in_valid     (packed_valid),
    .in_word      (packed_word),
    .core_clk     (core_clk),
    .core_reset   (core_side_reset),
    .drain        (drain),
    .out_valid    (fb_word_valid),
    .out_word     (fb_word),
    .overflow     (overflow),
    .clearing     (fifo_clearing)
  );

  // SNAPSHOT RING
  iqc_snapshot u_snapshot (
    .core_clk         (core_clk),
    .core_rst         (capture_reset),
    .ref_sample       ({ref_q, ref_i}),
    .ref_index        (ref_index),
    .freeze           (cfg_freeze),
    .ring_ready       (ring_ready),
    .head             (ring_head),
    .snap_head        (snap_head),
    .snap_rd          (snap_rd),
    .snap_index       (cfg_snap_index),
    .snap_data        (snap_data),
    .snap_ack_toggle  (snap_ack_toggle),
    .capture_rd_req   (capture_rd_req),
    .capture_rd_addr  (capture_rd_addr),
    .capture_rd_grant (capture_rd_grant),
    .capture_rd_valid (capture_rd_valid),
    .capture_rd_data  (capture_rd_data)
  );

  // CAPTURE AND PAIRING
  iqc_pair u_pair (
    .core_clk        (core_clk),
    .core_rst        (capture_reset),
    .core_fb_rst     (core_fb_rst),
    .core_axi_rst    (core_axi_rst),
    .loop_delay      (cfg_loop_delay),
    .capture_len     (cfg_capture_len),
    .pair_spacing    (cfg_pair_spacing),
    .lag_min_energy  (cfg_lag_min_energy),
    .max_captures    (cfg_max_captures),
    .freeze          (cfg_freeze),
    .collect_start   (est_collect_start),
    .collect_stop    (est_collect_stop),
    .fifo_clear      (fifo_clear),
    .overflow        (overflow),
    .fifo_clearing   (fifo_clearing),
    .swap_done       (swap_done),
    .collect_restart (collect_restart),
    .ref_index       (ref_index),
    .swap_index      (swap_index),
    .ring_ready      (ring_ready),
    .head            (ring_head),
    .rd_req          (capture_rd_req),
    .rd_addr         (capture_rd_addr),
    .rd_grant        (capture_rd_grant),
    .rd_valid        (capture_rd_valid),
    .rd_data         (capture_rd_data),
    .drain           (drain),
    .word_valid      (fb_word_valid),
    .word            (fb_word),
    .bin_clear       (bin_clear),
    .pair_valid      (pair_valid),
    .pair_x          (pair_x),
    .pair_z          (pair_z),
    .bin_busy        (bin_busy),
    .all_full        (all_full),
    .capture_busy    (capture_busy),
    .collect_busy    (collect_busy),
    .capture_code    (capture_code),
    .capture_abort   (capture_abort),
    .lag_none        (lag_none),
    .lag             (lag),
    .collect_done    (collect_done),
    .collect_code    (est_collect_code)
  );

  // BINS
  iqc_bin u_bin (
    .core_clk      (core_clk),
    .core_rst      (capture_reset),
    .clear         (bin_clear),
    .pair_valid    (pair_valid),
    .pair_x        (pair_x),
    .pair_z        (pair_z),
    .busy          (bin_busy),
    .bin_count     (bin_count),
    .all_full      (all_full),
    .rd            (est_bin_rd),
    .rd_addr       (est_bin_rd_addr),
    .rd_data       (est_bin_rd_data),
    .rd_ack_toggle (est_bin_rd_ack_toggle)
  );

  // CORE_CLK TOGGLES
  always_ff @(posedge core_clk) begin
    if (capture_reset) begin
      event_toggle <= '0;
      est_collect_done_toggle <= 1'b0;
      est_swap_ack_toggle <= 1'b0;
      est_swap_code <= '0;
    end else begin
      event_toggle <= event_toggle ^ {overflow, capture_abort, dropped_est, dropped_sw, swap_refused, swap_done};
      if (collect_done) begin
        est_collect_done_toggle <= !est_collect_done_toggle;
      end
      if (est_swap_ack) begin
        est_swap_ack_toggle <= !est_swap_ack_toggle;
        est_swap_code <= est_swap_result;
      end
    end
  end

endmodule
