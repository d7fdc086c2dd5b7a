// Lag search over -4 to +4 by magnitude correlation, compared as C^2/E by cross-multiplication.
module iqc_lag (
  input  logic        core_clk,
  input  logic        core_rst,

  // CAPTURE CONTROL
  input  logic        start,
  input  logic        stop,
  input  logic [31:0] base,                      // n0 - D - 4, taken with start
  input  logic [31:0] min_energy,                // taken with start

  // DRAINED FEEDBACK
  input  logic        word_valid,
  input  logic [31:0] word_low,                  // older sample of the word, {q, i}
  input  logic [12:0] word_m,                    // its number, always even

  // RING READ
  input  logic [31:0] head,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // RESULT
  output logic        decided,
  output logic [3:0]  lag,                       // signed
  output logic        lag_none
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    LOAD_SQUARE,
    SQUARE,
    LOAD_COMPARE,
    COMPARE,
    JUDGE,
    FINISH
  } state_t;

  state_t      state;
  logic [31:0] base_held;
  logic [24:0] threshold;
  logic        threshold_high;
  logic        parity;

  // QUEUE OF USED SAMPLES
  logic [9:0]  queue_az [QUEUE_DEPTH];
  logic [8:0]  queue_mw [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        used;
  logic        push;
  logic        pop;
  logic [8:0]  push_mw;
  logic [1:0]  queue_slot;
  logic [9:0]  word_magnitude;

  // CURRENT SAMPLE
  logic        current_valid;
  logic [31:0] current_word;
  logic [2:0]  current_k;
  logic [9:0]  current_az;
  logic [8:0]  current_mw;
  logic [31:0] distance;
  logic        written;
  logic        gone;

  // READ TAGS
  logic [2:0]  tag_valid;
  logic        tag_gone [3];
  logic [2:0]  tag_k [3];
  logic [9:0]  tag_az [3];
  logic [8:0]  tag_mw [3];

  // LANE STEPS
  logic        lane_second;
  logic [31:0] lane_sample;
  logic        lane_gone;
  logic [2:0]  lane_k;
  logic [9:0]  lane_az;
  logic [8:0]  lane_mw;
  logic [31:0] step_sample;
  logic        step_active;
  logic        step_second;
  logic [3:0]  step_index;
  logic        step_lane_valid;
  logic [2:0]  step_k;
  logic        step_gone;
  logic [9:0]  step_az;
  logic [8:0]  step_mw;
  logic [9:0]  step_ax;

  // MULTIPLY AND ACCUMULATE STAGES
  logic        mac0_active;
  logic        mac0_lane_valid;
  logic        mac0_second;
  logic        mac0_gone;
  logic [2:0]  mac0_k;
  logic [3:0]  mac0_index;
  logic [8:0]  mac0_mw;
  logic [9:0]  mac0_az;
  logic        mac1_active;
  logic        mac1_lane_valid;
  logic        mac1_second;
  logic        mac1_gone;
  logic [2:0]  mac1_k;
  logic [3:0]  mac1_index;
  logic [8:0]  mac1_mw;
  logic [9:0]  mac1_ax;
  logic [9:0]  mac1_az;
  logic        mac2_active;
  logic        mac2_lane_valid;
  logic        mac2_second;
  logic        mac2_gone;
  logic [2:0]  mac2_k;
  logic [3:0]  mac2_index;
  logic [8:0]  mac2_mw;
  logic [19:0] mac2_cross;
  logic [19:0] mac2_energy;

  logic [24:0] corr [9];
  logic [24:0] energy [9];
  logic        window_first;
  logic [24:0] corr_before;
  logic [24:0] energy_before;
  logic [24:0] energy_after;
  logic        energy_enough;

  // WINDOW TRACKING
  logic        sample_gone;
  logic        sample_energy_ok;
  logic        sample_gone_now;
  logic        sample_energy_now;
  logic        sample_done;
  logic        window_known;
  logic [3:0]  window_number;
  logic [5:0]  window_count;
  logic        window_bad;
  logic [5:0]  window_count_now;
  logic        window_bad_now;
  logic        window_pass;

  // DECISION
  logic [3:0]  candidate;
  logic [3:0]  best;
  logic [4:0]  bit_count;
  logic [75:0] acc;
  logic [75:0] acc_next;
  logic [24:0] multiplicand;
  logic [24:0] bits_candidate;
  logic [24:0] bits_best;
  logic [49:0] square_candidate;
  logic [49:0] square_best;
  logic [24:0] energy_best;
  logic [24:0] corr_selected;
  logic [24:0] energy_selected;

  // SETTINGS
  always_ff @(posedge core_clk) begin
    if (start) begin
      base_held <= base;
      threshold <= (min_energy[24:0] == 25'd0) ? 25'd1 : min_energy[24:0];
      threshold_high <= (min_energy[31:25] != 7'd0);
      parity <= base[0];
    end
  end

  // USED SAMPLES
  iqc_lag_mag u_feedback_mag (
    .clk       (core_clk),
    .sample    (word_low),
    .magnitude (word_magnitude)
  );

  assign used = (state == SEARCH) && word_valid && (word_m[3:0] == 4'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      push <= 1'b0;
    end else begin
      push <= used;
    end
    push_mw <= word_m[12:4];
  end
  assign pop = (state == SEARCH) && !current_valid && (queue_count != 3'd0);
  assign queue_slot = pop ? 2'(queue_count - 3'd1) : queue_count[1:0];

  // A sample that finds the queue full is lost, and its window then fails its count.
  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      queue_count <= '0;
    end else begin
      if (pop) begin
        for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
          queue_az[e] <= queue_az[e + 1];
          queue_mw[e] <= queue_mw[e + 1];
        end
      end
      if (push && (pop || (queue_count != 3'(QUEUE_DEPTH)))) begin
        queue_az[queue_slot] <= word_magnitude;
        queue_mw[queue_slot] <= push_mw;
      end
      if (push && !pop && (queue_count != 3'(QUEUE_DEPTH))) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // RING READS
  // The nine references n0 + m - D - L lie in five words, the oldest read first.
  assign distance = head - current_word;
  assign written = !distance[31] && (distance != 32'd0);
  assign gone = !distance[31] && (distance > 32'd512);
  assign rd_req = current_valid && written && (state == SEARCH);
  assign rd_addr = current_word[8:1];

  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop || (state != SEARCH)) begin
      current_valid <= 1'b0;
    end else if (pop) begin
      current_valid <= 1'b1;
      current_word <= (base_held + {19'd0, queue_mw[0], 4'd0}) & ~32'd1;
      current_k <= '0;
      current_az <= queue_az[0];
      current_mw <= queue_mw[0];
    end else if (rd_grant) begin
      current_word <= current_word + 32'd2;
      current_k <= current_k + 3'd1;
      if (current_k == 3'd4) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], rd_grant};
    end
    tag_gone[0] <= gone;
    tag_k[0] <= current_k;
    tag_az[0] <= current_az;
    tag_mw[0] <= current_mw;
    for (int s = 1; s < 3; s++) begin
      tag_gone[s] <= tag_gone[s - 1];
      tag_k[s] <= tag_k[s - 1];
      tag_az[s] <= tag_az[s - 1];
      tag_mw[s] <= tag_mw[s - 1];
    end
  end

  // LANE STEPS
  // A word is taken in two steps, its older sample first.
  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      lane_second <= 1'b0;
    end else begin
      lane_second <= rd_valid && tag_valid[2];
    end
    lane_sample <= rd_data[63:32];
    lane_gone <= tag_gone[2];
    lane_k <= tag_k[2];
    lane_az <= tag_az[2];
    lane_mw <= tag_mw[2];
  end

  always_comb begin
    step_active = (rd_valid && tag_valid[2]) || lane_second;
    step_second = lane_second;
    step_sample = lane_second ? lane_sample : rd_data[31:0];
    step_gone = lane_second ? lane_gone : tag_gone[2];
    step_k = lane_second ? lane_k : tag_k[2];
    step_az = lane_second ? lane_az : tag_az[2];
    step_mw = lane_second ? lane_mw : tag_mw[2];
    step_index = 4'd8 + {3'd0, parity} - {step_k, 1'b0} - {3'd0, lane_second};
    step_lane_valid = !step_gone && (step_index <= 4'd8);
  end

  iqc_lag_mag u_reference_mag (
    .clk       (core_clk),
    .sample    (step_sample),
    .magnitude (step_ax)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      mac0_active <= 1'b0;
      mac1_active <= 1'b0;
      mac2_active <= 1'b0;
    end else begin
      mac0_active <= step_active;
      mac1_active <= mac0_active;
      mac2_active <= mac1_active;
    end
    mac0_lane_valid <= step_lane_valid;
    mac0_second <= step_second;
    mac0_gone <= step_gone;
    mac0_k <= step_k;
    mac0_index <= step_index;
    mac0_mw <= step_mw;
    mac0_az <= step_az;
    mac1_lane_valid <= mac0_lane_valid;
    mac1_second <= mac0_second;
    mac1_gone <= mac0_gone;
    mac1_k <= mac0_k;
    mac1_index <= mac0_index;
    mac1_mw <= mac0_mw;
    mac1_ax <= step_ax;
    mac1_az <= mac0_az;
    mac2_lane_valid <= mac1_lane_valid;
    mac2_second <= mac1_second;
    mac2_gone <= mac1_gone;
    mac2_k <= mac1_k;
    mac2_index <= mac1_index;
    mac2_mw <= mac1_mw;
    mac2_cross <= mac1_ax * mac1_az;
    mac2_energy <= mac1_ax * mac1_ax;
  end

  // ACCUMULATORS
  // The first used sample of a window loads the sums instead of adding to them.
  assign window_first = (mac2_mw[4:0] == 5'd0);
  assign corr_before = window_first ? 25'd0 : corr[mac2_index];
  assign energy_before = window_first ? 25'd0 : energy[mac2_index];
  assign energy_after = energy_before + {5'd0, mac2_energy};
  assign energy_enough = !threshold_high && (energy_after >= threshold);

  always_ff @(posedge core_clk) begin
    if ((state == SEARCH) && mac2_active && mac2_lane_valid) begin
      corr[mac2_index] <= corr_before + {5'd0, mac2_cross};
      energy[mac2_index] <= energy_after;
    end
  end

  // WINDOW TRACKING
  always_comb begin
    if ((mac2_k == 3'd0) && !mac2_second) begin
      sample_gone_now = mac2_gone;
      sample_energy_now = !mac2_lane_valid || energy_enough;
    end else begin
      sample_gone_now = sample_gone || mac2_gone;
      sample_energy_now = sample_energy_ok && (!mac2_lane_valid || energy_enough);
    end
    sample_done = (state == SEARCH) && mac2_active && mac2_second && (mac2_k == 3'd4);
    if (!window_known || (mac2_mw[8:5] != window_number)) begin
      window_count_now = 6'd1;
      window_bad_now = sample_gone_now || (mac2_mw[4:0] != 5'd0);
    end else begin
      window_count_now = window_count + 6'd1;
      window_bad_now = window_bad || sample_gone_now;
    end
    window_pass = sample_done && (mac2_mw[4:0] == 5'd31) && !window_bad_now &&
                  (window_count_now == 6'd32) && sample_energy_now;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || start) begin
      window_known <= 1'b0;
    end else if (sample_done) begin
      window_known <= 1'b1;
      window_number <= mac2_mw[8:5];
      window_count <= window_count_now;
      window_bad <= window_bad_now;
    end
    if ((state == SEARCH) && mac2_active) begin
      sample_gone <= sample_gone_now;
      sample_energy_ok <= sample_energy_now;
    end
  end

  // DECISION
  assign corr_selected = corr[candidate];
  assign energy_selected = energy[candidate];

  always_comb begin
    acc_next = {acc[74:0], 1'b0};
    if (state == SQUARE) begin
      if (bits_candidate[24]) begin
        acc_next = acc_next + {51'd0, multiplicand};
      end
    end else begin
      if (bits_best[24]) begin
        acc_next = acc_next + {26'd0, square_candidate};
      end
      if (bits_candidate[24]) begin
        acc_next = acc_next - {26'd0, square_best};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || stop) begin
      state <= IDLE;
      decided <= 1'b0;
    end else begin
      decided <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (window_pass) begin
            state <= LOAD_SQUARE;
            candidate <= '0;
          end
        end
        LOAD_SQUARE: begin
          acc <= '0;
          multiplicand <= corr_selected;
          bits_candidate <= corr_selected;
          bit_count <= 5'd24;
          state <= SQUARE;
        end
        SQUARE: begin
          acc <= acc_next;
          bits_candidate <= {bits_candidate[23:0], 1'b0};
          bit_count <= bit_count - 5'd1;
          if (bit_count == 5'd0) begin
            if (candidate == 4'd0) begin
              square_best <= acc_next[49:0];
              energy_best <= energy_selected;
              best <= '0;
              candidate <= 4'd1;
              state <= LOAD_SQUARE;
            end else begin
              square_candidate <= acc_next[49:0];
              state <= LOAD_COMPARE;
            end
          end
        end
        LOAD_COMPARE: begin
          acc <= '0;
          bits_candidate <= energy_selected;
          bits_best <= energy_best;
          bit_count <= 5'd24;
          state <= COMPARE;
        end
        COMPARE: begin
          acc <= acc_next;
          bits_candidate <= {bits_candidate[23:0], 1'b0};
          bits_best <= {bits_best[23:0], 1'b0};
          bit_count <= bit_count - 5'd1;
          if (bit_count == 5'd0) begin
            state <= JUDGE;
          end
        end
        JUDGE: begin
          // Strictly greater only, so the lowest of equal lags stays.
          if (!acc[75] && (acc != '0)) begin
            best <= candidate;
            square_best <= square_candidate;
            energy_best <= energy_selected;
          end
          if (candidate == 4'd8) begin
            state <= FINISH;
          end else begin
            candidate <= candidate + 4'd1;
            state <= LOAD_SQUARE;
          end
        end
        FINISH: begin
          decided <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  always_ff @(posedge core_clk) begin
    if (core_rst || start) begin
      lag <= '0;
      lag_none <= 1'b0;
    end else if (state == FINISH) begin
      if ((best == 4'd0) || (best == 4'd8)) begin
        lag <= '0;
        lag_none <= 1'b1;
      end else begin
        lag <= best - 4'd4;
        lag_none <= 1'b0;
      end
    end else if (stop && (state != IDLE)) begin
      lag <= '0;
      lag_none <= 1'b1;
    end
  end

endmodule
