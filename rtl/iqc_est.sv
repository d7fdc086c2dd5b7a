// Shared least-squares estimator: bin sums, image ratios, polynomial fit and shadow load.
module iqc_est #(
  parameter int POLY_ORDER = 3
) (
  // CLOCK AND RESETS
  input  logic              axi_clk,
  input  logic              axi_rst,                // AXI reset in the axi domain
  input  logic              axi_core_pend,          // core reset pending or active, axi domain
  input  logic              test_mode,

  // CONFIGURATION LEVELS, SAMPLED AT THE START OF EACH UPDATE
  input  logic              cfg_chain,
  input  logic              cfg_auto,
  input  logic [2:0]        cfg_mu_shift,
  input  logic [5:0]        cfg_min_pairs,
  input  logic [15:0]       cfg_min_weight,
  input  logic [15:0]       cfg_cond_frac,

  // COMMANDS, ONE-CYCLE PULSES
  input  logic              cmd_start,
  input  logic              cmd_stop,

  // STATUS
  output logic              busy,
  output logic [3:0]        code,
  output logic [7:0]        measured_bins,
  output logic [15:0]       updates,
  output logic              done_pulse,             // update ended with code 1
  output logic              error_pulse,            // update ended with code 2 to 6

  // REQUESTS TO THE CHAINS, AXI_CLK FLOPS, TOGGLES ONE BIT A CHAIN
  output logic [1:0]        collect_start_toggle,
  output logic [1:0]        collect_stop_toggle,
  output logic [1:0]        bin_rd_toggle,
  output logic [7:0]        bin_rd_addr,            // {bin, slot}, held
  output logic [1:0]        wr_toggle,
  output logic [3:0]        wr_addr,                // 2k + part, held
  output logic [17:0]       wr_data,                // held
  output logic [1:0]        swap_toggle,
  output logic [1:0]        load_busy,
  output logic [3:0]        coef_rd_addr,           // active bank, 2k + part

  // RESULTS FROM THE CHAINS, CORE_CLK LEVELS
  input  logic [1:0]        collect_done_toggle,
  input  logic [1:0][3:0]   collect_code,
  input  logic [1:0][63:0]  bin_count,              // 8 bits a bin
  input  logic [1:0][63:0]  bin_rd_data,            // {z_q, z_i, x_q, x_i}
  input  logic [1:0]        bin_rd_ack_toggle,
  input  logic [1:0][17:0]  coef_rd_data,
  input  logic [1:0]        swap_ack_toggle,
  input  logic [1:0][1:0]   swap_code               // 0 done, 1 incomplete, 2 cancelled, 3 dropped
);

  localparam int K = POLY_ORDER + 1;

  typedef enum logic [3:0] {
    T_IDLE, T_START, T_COLLECT, T_COUNT, T_BIN, T_REQUEST, T_RECEIVE, T_PAIR, T_BIN_END,
    T_BIN_WAIT, T_FIT, T_FIT_WAIT, T_LOAD, T_WRITE, T_SWAP, T_SWAP_WAIT
  } state_t;

  state_t      state;

  // SETTINGS OF THE RUNNING UPDATE
  logic        chain;
  logic [2:0]  mu_shift;
  logic [5:0]  min_pairs;
  logic [15:0] min_weight;
  logic [15:0] cond_frac;

  // TOGGLE COPIES
  logic [1:0]  done_seen;
  logic [1:0]  ack_seen;
  logic [1:0]  swap_seen;
  logic        collect_event;
  logic        ack_event;
  logic        swap_event;

  assign collect_event = collect_done_toggle[chain] != done_seen[chain];
  assign ack_event = bin_rd_ack_toggle[chain] != ack_seen[chain];
  assign swap_event = swap_ack_toggle[chain] != swap_seen[chain];

  // BIN READ POSITION
  // The chain holds the read data until the next request, which is made only after the pair is taken.
  // The count of a bin is registered in T_COUNT, so that the core_clk level never reaches the
  // next-state logic directly.
  logic [2:0]  bin;
  logic [4:0]  slot;
  logic [7:0]  raw_count;
  logic [5:0]  count;
  logic [3:0]  write_addr;
  logic        write_gap;

  assign raw_count = bin_count[chain][8 * bin +: 8];

  // ARITHMETIC
  logic        solve_clk;
  logic        solve_rst;
  logic        busy_delayed;
  logic        cancel;
  logic        bin_start;
  logic        pair_valid;
  logic        bin_end;
  logic        pair_ready;
  logic        fit_start;
  logic        solve_idle;
  logic [1:0]  result;
  logic [7:0]  solve_measured;
  logic [3:0]  solve_coef_addr;
  logic [17:0] new_coef;

  // The arithmetic is clocked only during an update and for one edge after it, which resets it.
  iqc_clock_gate u_solve_gate (
    .clk       (axi_clk),
    .enable    (busy || busy_delayed || axi_rst),
    .test_mode (test_mode),
    .gated_clk (solve_clk)
  );

  assign solve_rst = axi_rst || !busy;

  iqc_est_solve #(
    .POLY_ORDER (POLY_ORDER)
  ) u_solve (
    .clk        (solve_clk),
    .rst        (solve_rst),
    .cancel     (cancel),
    .mu_shift   (mu_shift),
    .min_pairs  (min_pairs),
    .min_weight (min_weight),
    .cond_frac  (cond_frac),
    .bin_start  (bin_start),
    .bin_index  (bin),
    .bin_count  (count),
    .pair_valid (pair_valid),
    .pair       (bin_rd_data[chain]),
    .bin_end    (bin_end),
    .pair_ready (pair_ready),
    .fit_start  (fit_start),
    .coef_addr  (solve_coef_addr),
    .coef_data  (coef_rd_data[chain]),
    .idle       (solve_idle),
    .result     (result),
    .measured   (solve_measured),
    .new_addr   (write_addr),
    .new_coef   (new_coef)
  );

  assign coef_rd_addr = solve_coef_addr;
  assign bin_start = (state == T_BIN) && solve_idle;
  assign pair_valid = (state == T_PAIR) && pair_ready;
  assign bin_end = (state == T_BIN_END) && pair_ready;
  assign fit_start = (state == T_FIT) && solve_idle;

  // ENDING AN UPDATE
  logic        finish;
  logic [3:0]  finish_code;
  logic        stopping;
  logic        start_new;
  logic        fitted;                              // step 4 reached in this update
  logic [7:0]  fit_bins;
  logic        fit_now;
  logic        fit_reached;
  logic [7:0]  fit_mask;

  // The status of an update changes in one edge when it ends: CODE, UPDATES, MEASURED_BINS,
  // BUSY and the event pulses, which IRQ_STATUS takes at that same edge.
  assign fit_now = (state == T_FIT_WAIT) && solve_idle;
  assign fit_reached = fitted || fit_now;
  assign fit_mask = fit_now ? solve_measured : fit_bins;
  assign done_pulse = finish && (finish_code == 4'd1);
  assign error_pulse = finish && (finish_code != 4'd1);

  assign stopping = busy && cmd_stop;
  assign start_new = !busy && cmd_start && !cmd_stop;

  always_comb begin
    finish = 1'b0;
    finish_code = 4'd0;
    if (busy && !stopping && axi_core_pend && state != T_START) begin
      finish = 1'b1;
      finish_code = 4'd5;
    end else if (!stopping) begin
      case (state)
        T_COLLECT: begin
          if (collect_event && collect_code[chain] != 4'd1) begin
            finish = 1'b1;
            finish_code = 4'd4;
          end
        end
        T_FIT_WAIT: begin
          if (solve_idle && result != 2'd1) begin
            finish = 1'b1;
            finish_code = {2'd0, result};
          end
        end
        T_SWAP_WAIT: begin
          if (swap_event) begin
            finish = 1'b1;
            case (swap_code[chain])
              2'd0: finish_code = 4'd1;
              2'd2: finish_code = 4'd5;
              default: finish_code = 4'd6;
            endcase
          end
        end
        default: begin
        end
      endcase
    end
  end

  // UPDATE SEQUENCE
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      state <= T_IDLE;
      busy <= 1'b0;
      busy_delayed <= 1'b0;
      code <= '0;
      measured_bins <= '0;
      updates <= '0;
      fitted <= 1'b0;
      fit_bins <= '0;
      cancel <= 1'b0;
      chain <= 1'b0;
      collect_start_toggle <= '0;
      collect_stop_toggle <= '0;
      bin_rd_toggle <= '0;
      bin_rd_addr <= '0;
      wr_toggle <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      swap_toggle <= '0;
      load_busy <= '0;
      done_seen <= '0;
      ack_seen <= '0;
      swap_seen <= '0;
      bin <= '0;
      slot <= '0;
      count <= '0;
      write_addr <= '0;
      write_gap <= 1'b0;
      mu_shift <= '0;
      min_pairs <= '0;
      min_weight <= '0;
      cond_frac <= '0;
    end else begin
      busy_delayed <= busy;
      cancel <= 1'b0;

      case (state)
        T_IDLE: begin
          done_seen <= collect_done_toggle;
          ack_seen <= bin_rd_ack_toggle;
          swap_seen <= swap_ack_toggle;
          if (start_new) begin
            busy <= 1'b1;
            fitted <= 1'b0;
            state <= T_START;
          end
        end

        // COLLECTION
        T_START: begin
          done_seen <= collect_done_toggle;
          ack_seen <= bin_rd_ack_toggle;
          swap_seen <= swap_ack_toggle;
          if (!axi_core_pend) begin
            chain <= cfg_chain;
            mu_shift <= cfg_mu_shift;
            min_pairs <= cfg_min_pairs;
            min_weight <= cfg_min_weight;
            cond_frac <= cfg_cond_frac;
            collect_start_toggle[cfg_chain] <= !collect_start_toggle[cfg_chain];
            state <= T_COLLECT;
          end
        end
        T_COLLECT: begin
          if (collect_event) begin
            done_seen[chain] <= collect_done_toggle[chain];
            bin <= '0;
            state <= T_COUNT;
          end
        end

        // BIN READS
        T_COUNT: begin
          count <= (raw_count > 8'd32) ? 6'd32 : raw_count[5:0];
          state <= T_BIN;
        end
        T_BIN: begin
          if (solve_idle) begin
            slot <= '0;
            state <= (count == 6'd0) ? T_BIN_END : T_REQUEST;
          end
        end
        T_REQUEST: begin
          bin_rd_addr <= {bin, slot};
          bin_rd_toggle[chain] <= !bin_rd_toggle[chain];
          state <= T_RECEIVE;
        end
        T_RECEIVE: begin
          if (ack_event) begin
            ack_seen[chain] <= bin_rd_ack_toggle[chain];
            state <= T_PAIR;
          end
        end
        T_PAIR: begin
          if (pair_ready) begin
            slot <= slot + 5'd1;
            state <= ({1'b0, slot} + 6'd1 == count) ? T_BIN_END : T_REQUEST;
          end
        end
        T_BIN_END: begin
          if (pair_ready) begin
            state <= T_BIN_WAIT;
          end
        end
        T_BIN_WAIT: begin
          if (solve_idle) begin
            bin <= bin + 3'd1;
            state <= (bin == 3'd7) ? T_FIT : T_COUNT;
          end
        end

        // FIT
        T_FIT: begin
          if (solve_idle) begin
            state <= T_FIT_WAIT;
          end
        end
        T_FIT_WAIT: begin
          if (solve_idle) begin
            fitted <= 1'b1;
            fit_bins <= solve_measured;
            if (result == 2'd1) begin
              load_busy[chain] <= 1'b1;
              write_addr <= '0;
              write_gap <= 1'b1;
              state <= T_LOAD;
            end
          end
        end

        // SHADOW LOAD AND SWAP
        T_LOAD: begin
          write_gap <= !write_gap;
          if (!write_gap) begin
            state <= T_WRITE;
          end
        end
        T_WRITE: begin
          wr_addr <= write_addr;
          wr_data <= new_coef;
          wr_toggle[chain] <= !wr_toggle[chain];
          write_addr <= write_addr + 4'd1;
          state <= (write_addr == 4'(2 * K - 1)) ? T_SWAP : T_LOAD;
        end
        T_SWAP: begin
          write_gap <= !write_gap;
          if (!write_gap) begin
            swap_toggle[chain] <= !swap_toggle[chain];
            state <= T_SWAP_WAIT;
          end
        end
        T_SWAP_WAIT: begin
          if (swap_event) begin
            swap_seen[chain] <= swap_ack_toggle[chain];
          end
        end

        default: begin
          state <= T_IDLE;
        end
      endcase

      // end of an update
      if (stopping) begin
        if (state == T_COLLECT) begin
          collect_stop_toggle[chain] <= !collect_stop_toggle[chain];
        end
        code <= 4'd7;
        if (fit_reached) begin
          measured_bins <= fit_mask;
        end
        busy <= 1'b0;
        cancel <= 1'b1;
        load_busy <= '0;
        state <= T_IDLE;
      end else if (finish) begin
        code <= finish_code;
        if (fit_reached) begin
          measured_bins <= fit_mask;
        end
        if (finish_code == 4'd1) begin
          updates <= updates + 16'd1;
        end
        cancel <= 1'b1;
        load_busy <= '0;
        fitted <= 1'b0;
        if (cfg_auto) begin
          state <= T_START;
        end else begin
          busy <= 1'b0;
          state <= T_IDLE;
        end
      end

      // Every request toggle holds while the core reset is pending. The chain's copy follows
      // the toggle through its reset, so a toggle that moved before the chain ignores requests
      // would be taken as a new request.
      if (axi_core_pend) begin
        collect_start_toggle <= collect_start_toggle;
        collect_stop_toggle <= collect_stop_toggle;
        bin_rd_toggle <= bin_rd_toggle;
        wr_toggle <= wr_toggle;
        swap_toggle <= swap_toggle;
        done_seen <= collect_done_toggle;
        ack_seen <= bin_rd_ack_toggle;
        swap_seen <= swap_ack_toggle;
      end
    end
  end

endmodule
