// Corrected sample x + c(e) * conj(x), rounded and saturated to 16 bits.
module iqc_corr_round (
  input  logic               core_clk,
  input  logic signed [18:0] low_i,      // edge 16, units of 2^8
  input  logic signed [26:0] high_i,
  input  logic signed [18:0] low_q,
  input  logic signed [26:0] high_q,
  output logic signed [15:0] y_i,        // edge 17
  output logic signed [15:0] y_q
);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return {value[17], {15{!value[17]}}};
  endfunction

  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  assign sum_i = high_i + 27'(low_i);
  assign sum_q = high_q + 27'(low_q);

  always_ff @(posedge core_clk) begin
    y_i <= saturate(sum_i[26:9]);
    y_q <= saturate(sum_q[26:9]);
  end

endmodule
