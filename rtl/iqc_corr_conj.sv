// Products of c(e) with the conjugate sample, taken a byte of the sample at a time.
module iqc_corr_conj (
  input  logic               core_clk,
  input  logic signed [17:0] coef_re,    // edge 14
  input  logic signed [17:0] coef_im,
  input  logic signed [15:0] x_i,        // edge 14
  input  logic signed [15:0] x_q,
  output logic signed [18:0] low_i,      // edge 16, units of 2^8
  output logic signed [26:0] high_i,
  output logic signed [18:0] low_q,
  output logic signed [26:0] high_q
);

  logic signed [8:0]  low_byte_i;
  logic signed [8:0]  low_byte_q;
  logic signed [7:0]  high_byte_i;
  logic signed [7:0]  high_byte_q;
  logic signed [25:0] re_low_i;          // edge 15
  logic signed [25:0] re_high_i;
  logic signed [25:0] re_low_q;
  logic signed [25:0] re_high_q;
  logic signed [25:0] im_low_i;
  logic signed [25:0] im_high_i;
  logic signed [25:0] im_low_q;
  logic signed [25:0] im_high_q;
  logic signed [15:0] x15_i;
  logic signed [15:0] x15_q;
  logic signed [26:0] low_sum_i;
  logic signed [26:0] low_sum_q;
  logic signed [26:0] high_sum_i;
  logic signed [26:0] high_sum_q;

  assign low_byte_i = $signed({1'b0, x_i[7:0]});
  assign low_byte_q = $signed({1'b0, x_q[7:0]});
  assign high_byte_i = x_i[15:8];
  assign high_byte_q = x_q[15:8];

  // BYTE PRODUCTS
  always_ff @(posedge core_clk) begin
    re_low_i <= coef_re * low_byte_i;
    re_high_i <= coef_re * high_byte_i;
    re_low_q <= coef_re * low_byte_q;
    re_high_q <= coef_re * high_byte_q;
    im_low_i <= coef_im * low_byte_i;
    im_high_i <= coef_im * high_byte_i;
    im_low_q <= coef_im * low_byte_q;
    im_high_q <= coef_im * high_byte_q;
    x15_i <= x_i;
    x15_q <= x_q;
  end

  // CROSS SUMS
  // The sample itself rides in the high sums at 2^17 and the output rounding constant 2^16 in
  // the low sums. The eight low bits of a low sum cannot carry, so they are dropped.
  assign low_sum_i = 27'(re_low_i) + 27'(im_low_q) + 27'sd65536;
  assign high_sum_i = 27'(re_high_i) + 27'(im_high_q) + 27'($signed({x15_i, 9'd0}));
  assign low_sum_q = 27'(im_low_i) - 27'(re_low_q) + 27'sd65536;
  assign high_sum_q = 27'(im_high_i) - 27'(re_high_q) + 27'($signed({x15_q, 9'd0}));

  always_ff @(posedge core_clk) begin
    low_i <= low_sum_i[26:8];
    high_i <= high_sum_i;
    low_q <= low_sum_q[26:8];
    high_q <= high_sum_q;
  end

endmodule
