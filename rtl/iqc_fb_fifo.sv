// Two-clock feedback FIFO of 64 words with Gray pointers, written on fb_clk and drained on core_clk.
module iqc_fb_fifo (
  // WRITE SIDE
  input  logic        fb_clk,
  input  logic        fb_reset,                  // feedback or core reset, feedback domain
  input  logic        in_valid,
  input  logic [63:0] in_word,

  // READ SIDE
  input  logic        core_clk,
  input  logic        core_reset,                // core or feedback reset, core domain, from its first sample
  input  logic        drain,                     // 1 reads every word, 0 discards them
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic        overflow,                  // one core cycle per dropped word, at most
  output logic        clearing                   // read side held by a reset of either side
);

  logic [1:0]  fb_reset_tail;
  logic        fb_waiting;
  logic        fb_clear;
  logic [5:0]  fb_clear_age;
  logic        core_seen_clear;             // core side in clear in answer to this clear
  logic        fb_cleared;
  logic        core_cleared_fb;
  logic [6:0]  wptr;
  logic [6:0]  wptr_gray;
  logic [6:0]  rptr_gray_fb;
  logic [6:0]  rptr_fb;
  logic        full;
  logic        write;
  logic        overflow_toggle;

  logic        fb_cleared_core;
  logic        core_enter;
  logic [3:0]  core_reset_tail;
  logic        core_clear;
  logic        core_cleared;
  logic [6:0]  rptr;
  logic [6:0]  rptr_gray;
  logic [6:0]  wptr_gray_core;
  logic [6:0]  wptr_core;
  logic        read;
  logic        read_issued;
  logic [63:0] ram_rdata;
  logic        overflow_toggle_core;
  logic        overflow_toggle_seen;

  // CLEARING
  // A reset of either side clears both, and each side zeroes its pointer only while it
  // knows the other side to be in clear, where that side neither reads the pointer nor
  // moves its own. The core side enters clear whenever the feedback side is in clear, and
  // stays a few cycles longer, so the zeroed write pointer has crossed before it reads
  // again. The feedback side stays in clear until the zeroed read pointer has crossed.
  always_ff @(posedge fb_clk) begin
    if (fb_reset) begin
      fb_reset_tail <= 2'b11;
    end else begin
      fb_reset_tail <= {fb_reset_tail[0], 1'b0};
    end
  end

  always_ff @(posedge fb_clk) begin
    if (fb_reset) begin
      fb_waiting <= 1'b1;
    end else if (core_seen_clear && (rptr_gray_fb == '0)) begin
      fb_waiting <= 1'b0;
    end
  end

  assign fb_clear = fb_reset || fb_reset_tail[1] || fb_waiting;

  // The core side's clear level is trusted only after six fb_clk cycles in clear, longer
  // than the round trip of fb_cleared and core_cleared. Before that it can still show a
  // clear that the core side is just leaving.
  always_ff @(posedge fb_clk) begin
    fb_clear_age <= {fb_clear_age[4:0], 1'b1} & {6{fb_clear}};
  end

  assign core_seen_clear = fb_clear_age[5] && core_cleared_fb;

  always_ff @(posedge fb_clk) begin
    fb_cleared <= fb_clear;
  end

  iqc_sync #(.WIDTH(1)) u_fb_cleared_sync (
    .clk (core_clk),
    .d   (fb_cleared),
    .q   (fb_cleared_core)
  );

  assign core_enter = core_reset || fb_cleared_core;

  always_ff @(posedge core_clk) begin
    if (core_enter) begin
      core_reset_tail <= 4'b1111;
    end else begin
      core_reset_tail <= {core_reset_tail[2:0], 1'b0};
    end
  end

  assign core_clear = core_enter || core_reset_tail[3];
  assign clearing = core_clear;

  always_ff @(posedge core_clk) begin
    core_cleared <= core_clear;
  end

  iqc_sync #(.WIDTH(1)) u_core_cleared_sync (
    .clk (fb_clk),
    .d   (core_cleared),
    .q   (core_cleared_fb)
  );

  // WRITE POINTER
  iqc_sync #(.WIDTH(7)) u_rptr_sync (
    .clk (fb_clk),
    .d   (rptr_gray),
    .q   (rptr_gray_fb)
  );

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      rptr_fb[b] = ^(rptr_gray_fb >> b);
    end
  end

  assign full = (wptr[6] != rptr_fb[6]) && (wptr[5:0] == rptr_fb[5:0]);
  assign write = in_valid && !full && !fb_clear;

  always_ff @(posedge fb_clk) begin
    if (fb_clear) begin
      if (core_seen_clear) begin
        wptr <= '0;
        wptr_gray <= '0;
      end
    end else if (write) begin
      wptr <= wptr + 7'd1;
      wptr_gray <= (wptr + 7'd1) ^ ((wptr + 7'd1) >> 1);
    end
  end

  // OVERFLOW
  // The toggle is cleared with the write pointer, while the core side ignores it.
  always_ff @(posedge fb_clk) begin
    if (fb_clear) begin
      if (core_seen_clear) begin
        overflow_toggle <= 1'b0;
      end
    end else if (in_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  iqc_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  always_ff @(posedge core_clk) begin
    overflow_toggle_seen <= overflow_toggle_core;
  end

  assign overflow = (overflow_toggle_core != overflow_toggle_seen) && !core_clear;

  // RAM
  iqc_sram_2clk_64x64 u_fb_ram (
    .wclk    (fb_clk),
    .wenable (write),
    .waddr   (wptr[5:0]),
    .wdata   (in_word),
    .rclk    (core_clk),
    .renable (read),
    .raddr   (rptr[5:0]),
    .rdata   (ram_rdata)
  );

  // READ POINTER
  iqc_sync #(.WIDTH(7)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray),
    .q   (wptr_gray_core)
  );

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      wptr_core[b] = ^(wptr_gray_core >> b);
    end
  end

  assign read = drain && !core_clear && (rptr != wptr_core);

  // Outside a capture the pointer follows the write pointer, which empties the
  // FIFO without reading the RAM.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      if (fb_cleared_core) begin
        rptr <= '0;
        rptr_gray <= '0;
      end
    end else if (!drain) begin
      rptr <= wptr_core;
      rptr_gray <= wptr_gray_core;
    end else if (read) begin
      rptr <= rptr + 7'd1;
      rptr_gray <= (rptr + 7'd1) ^ ((rptr + 7'd1) >> 1);
    end
  end

  // READ DATA
  always_ff @(posedge core_clk) begin
    if (core_clear || !drain) begin
      read_issued <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_issued <= read;
      out_valid <= read_issued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_issued) begin
      out_word <= ram_rdata;
    end
  end

endmodule
