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
  localparam int MAG_LATENCY = 6;                // cycles from a sample to its magnitude register
  localparam int LINE_DEPTH = MAG_LATENCY + 2;   // and two more to the products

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
  logic [MAG_LATENCY-1:0] used_line;
  logic [8:0]  used_mw [MAG_LATENCY];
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

  // STEP TAGS, ALIGNED WITH THE MAGNITUDE AND THEN THE PRODUCTS
  logic [LINE_DEPTH-1:0] line_active;
  logic [LINE_DEPTH-1:0] line_lane_valid;
  logic [LINE_DEPTH-1:0] line_second;
  logic [LINE_DEPTH-1:0] line_gone;
  logic [2:0]  line_k [LINE_DEPTH];
  logic [3:0]  line_index [LINE_DEPTH];
  logic [8:0]  line_mw [LINE_DEPTH];
  logic [9:0]  line_az [MAG_LATENCY];

  // PRODUCTS OVER TWO CYCLES
  logic [14:0] cross_high;
  logic [14:0] cross_low;
  logic [14:0] energy_high;
  logic [14:0] energy_low;
  logic [19:0] product_cross;
  logic [19:0] product_energy;
  logic        product_active;
  logic        product_lane_valid;
  logic [3:0]  product_index;
  logic [8:0]  product_mw;

  // SUMS, CHECKED ONE CYCLE AND WRITTEN THE NEXT
  logic        sum_active;
  logic        sum_lane_valid;
  logic        sum_second;
  logic        sum_gone;
  logic [2:0]  sum_k;
  logic [3:0]  sum_index;
  logic [8:0]  sum_mw;
  logic [24:0] sum_corr;
  logic [24:0] sum_energy;
  logic        done_active;
  logic        done_lane_valid;
  logic        done_second;
  logic        done_gone;
  logic [2:0]  done_k;
  logic [3:0]  done_index;
  logic [8:0]  done_mw;
  logic [24:0] done_corr;
  logic [24:0] done_energy;
  logic        done_enough;

  logic [24:0] corr [9];
  logic [24:0] energy [9];
  logic        window_first;
  logic [24:0] corr_before;
  logic [24:0] energy_before;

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
  logic [51:0] acc_sum;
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
      used_line <= '0;
    end else begin
      used_line <= {used_line[MAG_LATENCY-2:0], used};
    end
    used_mw[0] <= word_m[12:4];
    for (int s = 1; s < MAG_LATENCY; s++) begin
      used_mw[s] <= used_mw[s - 1];
    end
  end

  assign push = used_line[MAG_LATENCY-1];
  assign push_mw = used_mw[MAG_LATENCY-1];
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
      line_active <= '0;
    end else begin
      line_active <= {line_active[LINE_DEPTH-2:0], step_active};
    end
    line_lane_valid <= {line_lane_valid[LINE_DEPTH-2:0], step_lane_valid};
    line_second <= {line_second[LINE_DEPTH-2:0], step_second};
    line_gone <= {line_gone[LINE_DEPTH-2:0], step_gone};
    line_k[0] <= step_k;
    line_index[0] <= step_index;
    line_mw[0] <= step_mw;
    line_az[0] <= step_az;
    for (int s = 1; s < LINE_DEPTH; s++) begin
      line_k[s] <= line_k[s - 1];
      line_index[s] <= line_index[s - 1];
      line_mw[s] <= line_mw[s - 1];
    end
    for (int s = 1; s < MAG_LATENCY; s++) begin
      line_az[s] <= line_az[s - 1];
    end
  end

  // PRODUCTS
  // Each 10 x 10 product is formed from two 10 x 5 halves, added in the next cycle.
  always_ff @(posedge core_clk) begin
    cross_high <= step_ax * line_az[MAG_LATENCY-1][9:5];
    cross_low <= step_ax * line_az[MAG_LATENCY-1][4:0];
    energy_high <= step_ax * step_ax[9:5];
    energy_low <= step_ax * step_ax[4:0];
    product_cross <= {cross_high, 5'd0} + {5'd0, cross_low};
    product_energy <= {energy_high, 5'd0} + {5'd0, energy_low};
  end

  assign product_active = line_active[LINE_DEPTH-1];
  assign product_lane_valid = line_lane_valid[LINE_DEPTH-1];
  assign product_index = line_index[LINE_DEPTH-1];
  assign product_mw = line_mw[LINE_DEPTH-1];

  // ACCUMULATORS
  // The first used sample of a window loads the sums instead of adding to them. A sum is
  // read two cycles before it is written back, which is safe because the next use of the
  // same lag comes at least ten steps later. The write and the window tracking share one
  // stage, so no step behind a passed window can change the sums it is judged on.
  assign window_first = (product_mw[4:0] == 5'd0);
  assign corr_before = window_first ? 25'd0 : corr[product_index];
  assign energy_before = window_first ? 25'd0 : energy[product_index];

  always_ff @(posedge core_clk) begin
    if (core_rst || start || stop) begin
      sum_active <= 1'b0;
      done_active <= 1'b0;
    end else begin
      sum_active <= product_active;
      done_active <= sum_active;
    end
    sum_lane_valid <= product_lane_valid;
    sum_second <= line_second[LINE_DEPTH-1];
    sum_gone <= line_gone[LINE_DEPTH-1];
    sum_k <= line_k[LINE_DEPTH-1];
    sum_index <= product_index;
    sum_mw <= product_mw;
    sum_corr <= corr_before + {5'd0, product_cross};
    sum_energy <= energy_before + {5'd0, product_energy};
    done_lane_valid <= sum_lane_valid;
    done_second <= sum_second;
    done_gone <= sum_gone;
    done_k <= sum_k;
    done_index <= sum_index;
    done_mw <= sum_mw;
    done_corr <= sum_corr;
    done_energy <= sum_energy;
    done_enough <= !threshold_high && (sum_energy >= threshold);
  end

  always_ff @(posedge core_clk) begin
    if ((state == SEARCH) && done_active && done_lane_valid) begin
      corr[done_index] <= done_corr;
      energy[done_index] <= done_energy;
    end
  end

  // WINDOW TRACKING
  always_comb begin
    if ((done_k == 3'd0) && !done_second) begin
      sample_gone_now = done_gone;
      sample_energy_now = !done_lane_valid || done_enough;
    end else begin
      sample_gone_now = sample_gone || done_gone;
      sample_energy_now = sample_energy_ok && (!done_lane_valid || done_enough);
    end
    sample_done = (state == SEARCH) && done_active && done_second && (done_k == 3'd4);
    if (!window_known || (done_mw[8:5] != window_number)) begin
      window_count_now = 6'd1;
      window_bad_now = sample_gone_now || (done_mw[4:0] != 5'd0);
    end else begin
      window_count_now = window_count + 6'd1;
      window_bad_now = window_bad || sample_gone_now;
    end
    window_pass = sample_done && (done_mw[4:0] == 5'd31) && !window_bad_now &&
                  (window_count_now == 6'd32) && sample_energy_now;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || start) begin
      window_known <= 1'b0;
    end else if (sample_done) begin
      window_known <= 1'b1;
      window_number <= done_mw[8:5];
      window_count <= window_count_now;
      window_bad <= window_bad_now;
    end
    if ((state == SEARCH) && done_active) begin
      sample_gone <= sample_gone_now;
      sample_energy_ok <= sample_energy_now;
    end
  end

  // DECISION
  assign corr_selected = corr[candidate];
  assign energy_selected = energy[candidate];

  // Both products are formed least significant bit first, so that each step adds at bit 25
  // and shifts right. The adder is then 52 bits wide instead of 76, with the same result.
  always_comb begin
    acc_sum = {acc[75], acc[75:25]};
    if (state == SQUARE) begin
      if (bits_candidate[0]) begin
        acc_sum = acc_sum + {27'd0, multiplicand};
      end
    end else begin
      if (bits_best[0]) begin
        acc_sum = acc_sum + {2'd0, square_candidate};
      end
      if (bits_candidate[0]) begin
        acc_sum = acc_sum - {2'd0, square_best};
      end
    end
    acc_next = {acc_sum, acc[24:1]};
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
          bits_candidate <= {1'b0, bits_candidate[24:1]};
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
          bits_candidate <= {1'b0, bits_candidate[24:1]};
          bits_best <= {1'b0, bits_best[24:1]};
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
  // A stop in the cycle of the start ends a capture in its first cycle, which
  // has no lag either, so the stop wins there.
  always_ff @(posedge core_clk) begin
    if (core_rst || (start && !stop)) begin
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
    end else if (stop && (start || (state != IDLE))) begin
      lag <= '0;
      lag_none <= 1'b1;
    end
  end

endmodule
