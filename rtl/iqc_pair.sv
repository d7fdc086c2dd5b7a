// Capture and collection control, feedback numbering and pair selection.
module iqc_pair (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_fb_rst,
  input  logic        core_axi_rst,

  // SETTINGS
  input  logic [8:0]  loop_delay,
  input  logic [12:0] capture_len,
  input  logic [7:0]  pair_spacing,
  input  logic [31:0] lag_min_energy,
  input  logic [3:0]  max_captures,
  input  logic        freeze,

  // EVENTS, ONE-CYCLE PULSES
  input  logic        collect_start,
  input  logic        collect_stop,
  input  logic        fifo_clear,
  input  logic        overflow,
  input  logic        fifo_clearing,             // FIFO read side held by a reset
  input  logic        swap_done,
  output logic        collect_restart,           // pulse, a swap has cleared a running collection

  // REFERENCE AND RING
  input  logic [31:0] ref_index,
  input  logic [31:0] swap_index,
  input  logic        ring_ready,
  input  logic [31:0] head,
  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  // FEEDBACK
  output logic        drain,
  input  logic        word_valid,
  input  logic [63:0] word,

  // BINS
  output logic        bin_clear,
  output logic        pair_valid,
  output logic [31:0] pair_x,
  output logic [31:0] pair_z,
  input  logic        bin_busy,
  input  logic        all_full,

  // STATUS
  output logic        capture_busy,
  output logic        collect_busy,
  output logic [3:0]  capture_code,
  output logic        capture_abort,             // pulse
  output logic        lag_none,
  output logic [3:0]  lag,
  output logic        collect_done,              // pulse with collect_code
  output logic [3:0]  collect_code
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    CAPTURE,
    FINISH
  } state_t;

  state_t      state;
  logic [8:0]  delay;                            // clamped, registered in the core domain
  logic [9:0]  delay_lead;                       // delay + 4, the earliest lag searched
  logic [12:0] length;
  logic [7:0]  spacing;
  logic [3:0]  captures_max;
  logic [3:0]  captures_done;
  logic        collection_full;
  logic        uncounted;                        // capture that was running at a swap
  logic        clearing;

  logic [31:0] origin;                           // n0 - D
  logic [31:0] lag_base;                         // n0 - D - 4
  logic [31:0] start_index;                      // ref_index a cycle late, n0 after START
  logic        origin_due;
  logic [19:0] start_high_less;                  // start_index[31:12] - 1
  logic [12:0] origin_low;
  logic [12:0] lag_base_low;
  logic [19:0] lag_base_high_more;               // lag_base[31:12] + 1
  logic [12:0] pair_base_low;
  logic [12:0] word_m;
  logic        capture_word;
  logic        last_word;
  logic        abort;
  logic [3:0]  abort_code;
  logic        abandon;
  logic [2:0]  start_age;                        // core cycles since the capture started, to RESTART_CYCLES
  logic        restart;

  logic        lag_start;
  logic        lag_stop;
  logic        lag_decided;
  logic        lag_rd_req;
  logic [7:0]  lag_rd_addr;
  logic        lag_rd_grant;
  logic        pairing;
  logic [31:0] pair_base;                        // n0 - D - LAG, registered

  logic [13:0] m_next;
  logic        low_ok;
  logic        high_ok;
  logic        take;
  logic        pending;
  logic [31:0] pending_z;
  logic [31:0] pending_r;
  logic [31:0] distance;
  logic        written;
  logic [11:0] swap_age;

  // DROP CHECKS IN BYTES
  logic [7:0]  gone_byte [4];                    // bytes of head - r, each before its borrow
  logic [2:0]  gone_below;                       // byte of head below byte of r
  logic [2:0]  gone_equal;
  logic [7:0]  stale_top;                        // top byte of r - SWAP_INDEX before its borrow
  logic [2:0]  stale_below;                      // byte of r below byte of SWAP_INDEX
  logic [2:0]  stale_equal;
  logic        swap_recent;
  logic [3:0]  gone_borrow;                      // borrow into each byte
  logic [7:0]  gone_second;                      // bits 15:8 of head - r
  logic        gone_sign;
  logic        gone_above_low;
  logic        stale_borrow;
  logic        gone;
  logic        stale;
  logic        pair_rd_grant;
  logic [2:0]  tag_valid;
  logic [1:0]  tag_keep;
  logic [2:0]  tag_lane;
  logic [31:0] tag_z [3];

  // SETTINGS WITH THEIR CLAMPS
  // The loop delay is static during a capture, so it is registered here before the
  // subtraction rather than taken straight from the axi_clk flop.
  always_ff @(posedge core_clk) begin
    delay <= (loop_delay > 9'd480) ? 9'd480 : loop_delay;
    delay_lead <= ((loop_delay > 9'd480) ? 10'd480 : {1'b0, loop_delay}) + 10'd4;
  end

  // CAPTURE ORIGIN
  // n0 - D and n0 - D - 4 are formed in the cycle after START from a local copy of the
  // index, by a 12-bit subtraction and a choice of the upper bits, to keep the carry chains
  // short. The lag search starts in the same cycle, before any feedback word can arrive.
  always_ff @(posedge core_clk) begin
    start_index <= ref_index;
  end

  assign start_high_less[9:0] = start_index[21:12] - 10'd1;
  assign start_high_less[19:10] = start_index[31:22] - {9'd0, (start_index[21:12] == 10'd0)};
  assign origin_low = {1'b0, start_index[11:0]} - {4'd0, delay};
  assign lag_base_low = {1'b0, start_index[11:0]} - {3'd0, delay_lead};

  always_ff @(posedge core_clk) begin
    if (origin_due) begin
      origin <= {origin_low[12] ? start_high_less : start_index[31:12], origin_low[11:0]};
      lag_base <= {lag_base_low[12] ? start_high_less : start_index[31:12], lag_base_low[11:0]};
    end
  end

  function automatic logic [7:0] distance_base(input logic [31:0] index, input int b);
    return (b == 0) ? {index[7:1], 1'b0} : index[8 * b +: 8];
  endfunction


  always_ff @(posedge core_clk) begin
    if (state == START) begin
      length <= (capture_len == 13'd0) ? 13'd1 : ((capture_len > 13'd4096) ? 13'd4096 : capture_len);
      spacing <= (pair_spacing == 8'd0) ? 8'd1 : pair_spacing;
    end
  end

  // RESTART AFTER A FEEDBACK RESET
  // The core sees a feedback reset two to four core cycles after the feedback side has taken
  // it and stopped writing the FIFO: first as the FIFO's clearing level, a cycle later as
  // core_fb_rst. A capture that sees either in its first RESTART_CYCLES cycles may have
  // started after the feedback side's reset, on a FIFO that is being cleared, so it returns
  // to START and waits for the clear. No pair can have been taken by then, because the lag
  // search has not decided. A capture that has run longer ends with code 2.
  localparam int RESTART_CYCLES = 5;

  always_ff @(posedge core_clk) begin
    if (core_rst || (state == START)) begin
      start_age <= '0;
    end else if (start_age != 3'(RESTART_CYCLES)) begin
      start_age <= start_age + 3'd1;
    end
  end

  assign restart = ((state == CAPTURE) || (state == FINISH)) && (fifo_clearing || core_fb_rst) &&
                   (start_age != 3'(RESTART_CYCLES)) && !pairing;

  // ABORTS
  always_comb begin
    abort = 1'b1;
    abort_code = 4'd0;
    if (core_fb_rst && !restart) begin
      abort_code = 4'd2;
    end else if (fifo_clear) begin
      abort_code = 4'd3;
    end else if (overflow) begin
      abort_code = 4'd4;
    end else if (freeze) begin
      abort_code = 4'd5;
    end else begin
      abort = 1'b0;
    end
  end

  assign abandon = collect_stop || core_axi_rst;

  // SWAP DURING A COLLECTION
  // The counts are cleared two cycles after the swap is accepted. Until then they are ignored,
  // so that a capture neither ends as full nor finishes on counts of the old bank.
  assign collect_restart = swap_done && (state != IDLE);
  assign clearing = collect_restart || bin_clear;

  // NUMBERING
  assign capture_word = word_valid && drain;
  assign last_word = ({1'b0, word_m} + 14'd2) >= {1'b0, length};

  always_ff @(posedge core_clk) begin
    if (state == START) begin
      word_m <= '0;
    end else if (capture_word) begin
      word_m <= word_m + 13'd2;
    end
  end

  // COLLECTION AND CAPTURE CONTROL
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      drain <= 1'b0;
      capture_code <= 4'd0;
      capture_abort <= 1'b0;
      collect_done <= 1'b0;
      collect_code <= 4'd0;
      bin_clear <= 1'b0;
      lag_start <= 1'b0;
      lag_stop <= 1'b0;
      origin_due <= 1'b0;
      captures_done <= '0;
      collection_full <= 1'b0;
      uncounted <= 1'b0;
    end else begin
      capture_abort <= 1'b0;
      collect_done <= 1'b0;
      lag_start <= origin_due;
      lag_stop <= 1'b0;
      origin_due <= 1'b0;
      bin_clear <= collect_restart;
      case (state)
        IDLE: begin
          if (collect_start && !core_axi_rst) begin
            bin_clear <= 1'b1;
            captures_done <= '0;
            uncounted <= 1'b0;
            captures_max <= (max_captures == 4'd0) ? 4'd1 : max_captures;
            state <= START;
          end
        end
        START: begin
          if (abandon) begin
            bin_clear <= 1'b1;
            state <= IDLE;
          end else if (!ring_ready) begin
            capture_code <= 4'd6;
            capture_abort <= 1'b1;
            collect_code <= 4'd6;
            collect_done <= 1'b1;
            bin_clear <= 1'b1;
            state <= IDLE;
          end else if (!fifo_clearing) begin
            // A start waits out the clearing of the FIFO after a reset, while feedback is still
            // dropped, because samples numbered from a later flush would be misaligned.
            origin_due <= 1'b1;
            drain <= 1'b1;
            collection_full <= 1'b0;
            state <= CAPTURE;
          end
        end
        CAPTURE, FINISH: begin
          if (abandon) begin
            drain <= 1'b0;
            lag_stop <= 1'b1;
            bin_clear <= 1'b1;
            state <= IDLE;
          end else if (abort) begin
            drain <= 1'b0;
            lag_stop <= 1'b1;
            capture_code <= abort_code;
            capture_abort <= 1'b1;
            collect_code <= abort_code;
            collect_done <= 1'b1;
            bin_clear <= 1'b1;
            state <= IDLE;
          end else if (restart) begin
            // Not an event: the capture starts again once the FIFO has been cleared. One that
            // was running at a swap is now a capture after it, and is counted.
            drain <= 1'b0;
            lag_stop <= 1'b1;
            uncounted <= 1'b0;
            state <= START;
          end else if (state == CAPTURE) begin
            if ((all_full && !clearing) || (capture_word && last_word)) begin
              drain <= 1'b0;
              lag_stop <= 1'b1;
              collection_full <= all_full && !clearing;
              state <= FINISH;
            end
          end else if (!clearing && !pending && (tag_valid == 3'd0) && !bin_busy) begin
            // Pairs taken before the end are written before the next capture starts.
            capture_code <= 4'd1;
            captures_done <= captures_done + {3'd0, !uncounted};
            uncounted <= 1'b0;
            if (collection_full || all_full || ((captures_done + {3'd0, !uncounted}) >= captures_max)) begin
              collect_code <= 4'd1;
              collect_done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= START;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // The collection starts afresh at the swap. The capture running then goes on but is not
      // counted, so MAX_CAPTURES whole captures still follow the swap.
      if (collect_restart) begin
        captures_done <= '0;
        collection_full <= 1'b0;
        uncounted <= capture_busy && !restart;
      end
    end
  end

  assign collect_busy = (state != IDLE);
  assign capture_busy = (state == CAPTURE) || (state == FINISH);

  // LAG SEARCH
  iqc_lag u_lag (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .start      (lag_start),
    .stop       (lag_stop),
    .base       (lag_base),
    .min_energy (lag_min_energy),
    .word_valid (capture_word),
    .word_low   (word[31:0]),
    .word_m     (word_m),
    .head       (head),
    .rd_req     (lag_rd_req),
    .rd_addr    (lag_rd_addr),
    .rd_grant   (lag_rd_grant),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .decided    (lag_decided),
    .lag        (lag),
    .lag_none   (lag_none)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || lag_start || lag_stop) begin
      pairing <= 1'b0;
    end else if (lag_decided) begin
      pairing <= 1'b1;
    end
  end

  // n0 - D - LAG is n0 - D - 4 plus 4 - LAG, which is 0 to 8, so only a carry reaches the
  // upper bits. Origin and lag are both settled at least a cycle before pairing starts.
  assign pair_base_low = {1'b0, lag_base[11:0]} + {9'd0, 4'd4 - lag};

  always_ff @(posedge core_clk) begin
    lag_base_high_more[9:0] <= lag_base[21:12] + 10'd1;
    lag_base_high_more[19:10] <= lag_base[31:22] + {9'd0, (lag_base[21:12] == 10'h3ff)};
    pair_base <= {pair_base_low[12] ? lag_base_high_more : lag_base[31:12], pair_base_low[11:0]};
  end

  // PAIR SELECTION
  always_comb begin
    low_ok = ({1'b0, word_m} >= m_next) && (word_m < length);
    high_ok = (({1'b0, word_m} + 14'd1) >= m_next) && ((word_m + 13'd1) < length);
    take = capture_word && (state == CAPTURE) && pairing && !pending && (low_ok || high_ok);
  end

  always_ff @(posedge core_clk) begin
    if (state == START) begin
      m_next <= '0;
    end else if (take) begin
      m_next <= {1'b0, word_m} + {13'd0, !low_ok} + {6'd0, spacing};
    end
  end

  // RING READ OF THE REFERENCE
  assign distance = head - {pending_r[31:1], 1'b0};
  assign written = !distance[31] && (distance != 32'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swap_age <= '1;
    end else if (swap_done) begin
      swap_age <= '0;
    end else if (swap_age != '1) begin
      swap_age <= swap_age + 12'd1;
    end
  end

  // The checks of a granted pair are made a byte at a time and joined a cycle later.
  // pending_r holds from its take until the cycle after the grant, and the byte stage
  // samples head and SWAP_INDEX in the grant cycle itself, so the outcome is that of a
  // check at the grant.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      gone_byte[b] <= head[8 * b +: 8] - distance_base(pending_r, b);
    end
    for (int b = 0; b < 3; b++) begin
      gone_below[b] <= head[8 * b +: 8] < distance_base(pending_r, b);
      gone_equal[b] <= head[8 * b +: 8] == distance_base(pending_r, b);
      stale_below[b] <= pending_r[8 * b +: 8] < swap_index[8 * b +: 8];
      stale_equal[b] <= pending_r[8 * b +: 8] == swap_index[8 * b +: 8];
    end
    stale_top <= pending_r[31:24] - swap_index[31:24];
    swap_recent <= (swap_age != '1);
  end

  always_comb begin
    gone_borrow[0] = 1'b0;
    stale_borrow = 1'b0;
    for (int b = 1; b < 4; b++) begin
      gone_borrow[b] = gone_below[b - 1] || (gone_equal[b - 1] && gone_borrow[b - 1]);
    end
    for (int b = 0; b < 3; b++) begin
      stale_borrow = stale_below[b] || (stale_equal[b] && stale_borrow);
    end

    // A borrow flips the sign of the top byte only when its other bits are zero.
    gone_sign = gone_byte[3][7] ^ (gone_borrow[3] && (gone_byte[3][6:0] == 7'd0));
    gone_second = gone_byte[1] - {7'd0, gone_borrow[1]};
    gone_above_low = (gone_byte[3] != {7'd0, gone_borrow[3]}) || (gone_byte[2] != {7'd0, gone_borrow[2]}) ||
                     (gone_second[7:2] != 6'd0);
    gone = !gone_sign && (gone_above_low || (gone_second[1] && ({gone_second[0], gone_byte[0]} != 9'd0)));

    // Every reference read lies within 600 samples of the head, so a swap older than 4095
    // cycles cannot make it stale and the signed compare stays valid.
    stale = swap_recent && (stale_top[7] ^ (stale_borrow && (stale_top[6:0] == 7'd0)));
  end

  assign pair_rd_grant = rd_grant && pending;
  assign lag_rd_grant = rd_grant && !pending;
  assign rd_req = pending ? written : lag_rd_req;
  assign rd_addr = pending ? pending_r[8:1] : lag_rd_addr;

  always_ff @(posedge core_clk) begin
    if (core_rst || bin_clear || (state == START)) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= 1'b1;
    end else if (pair_rd_grant) begin
      pending <= 1'b0;
    end
    if (take) begin
      pending_z <= low_ok ? word[31:0] : word[63:32];
      pending_r <= pair_base + {19'd0, word_m[12:1], !low_ok};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || bin_clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], pair_rd_grant};
    end
    tag_keep <= {tag_keep[0], !gone && !stale};
    tag_lane <= {tag_lane[1:0], pending_r[0]};
    tag_z[0] <= pending_z;
    tag_z[1] <= tag_z[0];
    tag_z[2] <= tag_z[1];
  end

  assign pair_valid = rd_valid && tag_valid[2] && tag_keep[1] && !bin_clear;
  assign pair_x = tag_lane[2] ? rd_data[63:32] : rd_data[31:0];
  assign pair_z = tag_z[2];

endmodule
