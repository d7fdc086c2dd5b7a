// Products of c(e) with the conjugate sample, summed over the low and high bytes of the sample.
module iqc_corr_conj (
  input  logic               core_clk,
  input  logic signed [17:0] coef_re,    // edge 13
  input  logic signed [17:0] coef_im,
  input  logic signed [15:0] x_i,        // edge 13
  input  logic signed [15:0] x_q,
  output logic signed [18:0] low_i,      // edge 14
  output logic signed [26:0] high_i,
  output logic signed [18:0] low_q,
  output logic signed [26:0] high_q
);

  logic signed [8:0]  low_byte_i;
  logic signed [8:0]  low_byte_q;
  logic signed [7:0]  high_byte_i;
  logic signed [7:0]  high_byte_q;
  logic signed [26:0] low_sum_i;
  logic signed [26:0] low_sum_q;
  logic signed [26:0] high_sum_i;
  logic signed [26:0] high_sum_q;

  assign low_byte_i = $signed({1'b0, x_i[7:0]});
  assign low_byte_q = $signed({1'b0, x_q[7:0]});
  assign high_byte_i = x_i[15:8];
  assign high_byte_q = x_q[15:8];

  // CROSS SUMS
  // The output rounding constant 2^16 rides in the low sums, whose eight low bits cannot carry.
  assign low_sum_i = coef_re * low_byte_i + coef_im * low_byte_q + 27'sd65536;
  assign high_sum_i = coef_re * high_byte_i + coef_im * high_byte_q;
  assign low_sum_q = coef_im * low_byte_i - coef_re * low_byte_q + 27'sd65536;
  assign high_sum_q = coef_im * high_byte_i - coef_re * high_byte_q;

  always_ff @(posedge core_clk) begin
    low_i <= low_sum_i[26:8];
    high_i <= high_sum_i;
    low_q <= low_sum_q[26:8];
    high_q <= high_sum_q;
  end

endmodule
