// Probe of the feedback FIFO's fill, bound to each iqc_fb_fifo by make grade-fifo-fill.
// The fill is what the write side compares with its full level: the write pointer less the
// synchronized read pointer. It is sampled at each fb_clk edge where a word is offered outside
// clear, and the largest value and the offered words that found the FIFO full are printed at
// the end of the run.
module fifo_fill_probe (
  input logic       fb_clk,
  input logic       fb_clear,
  input logic       in_valid,
  input logic       full,
  input logic [6:0] wptr,
  input logic [6:0] rptr_fb
);
  int unsigned largest = 0;
  int unsigned dropped = 0;
  logic [6:0] fill;

  assign fill = wptr - rptr_fb;

  always @(posedge fb_clk) begin
    if (!fb_clear && in_valid) begin
      if (int'(fill) > largest) largest = int'(fill);
      if (full) dropped++;
    end
  end

  final $display("FIFO_FILL %m largest %0d dropped %0d", largest, dropped);
endmodule

bind iqc_fb_fifo fifo_fill_probe u_fifo_fill_probe (
  .fb_clk   (fb_clk),
  .fb_clear (fb_clear),
  .in_valid (in_valid),
  .full     (full),
  .wptr     (wptr),
  .rptr_fb  (rptr_fb)
);
