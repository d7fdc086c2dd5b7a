// Two-clock feedback FIFO of 64 words with Gray pointers, written on fb_clk and drained on core_clk.
module iqc_fb_fifo (
  // WRITE SIDE
  input  logic        fb_clk,
  input  logic        fb_reset,                  // feedback or core reset, feedback domain
  input  logic        fb_reset_own,              // feedback reset alone, feedback domain
  input  logic        in_valid,
  input  logic [63:0] in_word,

  // READ SIDE
  input  logic        core_clk,
  input  logic        core_reset,                // core or feedback reset, core domain
  input  logic        drain,                     // 1 reads every word, 0 discards them
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic        overflow                   // one core cycle per dropped word, at most
);

  logic [1:0]  fb_reset_tail;
  logic        fb_clear;
  logic [6:0]  wptr;
  logic [6:0]  wptr_gray;
  logic [6:0]  rptr_gray_fb;
  logic [6:0]  rptr_fb;
  logic        full;
  logic        write;
  logic        overflow_toggle;

  logic [3:0]  core_reset_tail;
  logic        core_clear;
  logic [6:0]  rptr;
  logic [6:0]  rptr_gray;
  logic [6:0]  wptr_gray_core;
  logic [6:0]  wptr_core;
  logic        read;
  logic        read_issued;
  logic [63:0] ram_rdata;
  logic        overflow_toggle_core;
  logic        overflow_toggle_seen;

  // RESET TAILS
  // Each side stays cleared a few cycles past its reset, so that the other side's
  // pointer has crossed as zero before either pointer moves again.
  always_ff @(posedge fb_clk) begin
    if (fb_reset) begin
      fb_reset_tail <= 2'b11;
    end else begin
      fb_reset_tail <= {fb_reset_tail[0], 1'b0};
    end
  end

  assign fb_clear = fb_reset || fb_reset_tail[1];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_reset_tail <= 4'b1111;
    end else begin
      core_reset_tail <= {core_reset_tail[2:0], 1'b0};
    end
  end

  assign core_clear = core_reset || core_reset_tail[3];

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
      wptr <= '0;
      wptr_gray <= '0;
    end else if (write) begin
      wptr <= wptr + 7'd1;
      wptr_gray <= (wptr + 7'd1) ^ ((wptr + 7'd1) >> 1);
    end
  end

  // OVERFLOW
  // Only the feedback reset clears the toggle. A core reset alone would otherwise
  // flip it before the core side enters reset and report a false overflow.
  always_ff @(posedge fb_clk) begin
    if (fb_reset_own) begin
      overflow_toggle <= 1'b0;
    end else if (in_valid && full && !fb_clear) begin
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
      rptr <= '0;
      rptr_gray <= '0;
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
