// Coefficient value c(e) of one part, rounded and saturated to 18 bits.
module iqc_poly_sum (
  input  logic               core_clk,
  input  logic signed [24:0] low_sum,    // edge 13, units of 2^6
  input  logic signed [25:0] high_sum,
  output logic signed [17:0] value       // edge 14
);

  logic signed [27:0] sum;
  logic signed [21:0] scaled;

  assign sum = 28'(low_sum) + 28'(high_sum);
  assign scaled = sum[27:6];

  always_ff @(posedge core_clk) begin
    if (scaled[21:17] == 5'b00000 || scaled[21:17] == 5'b11111) begin
      value <= scaled[17:0];
    end else begin
      value <= {scaled[21], {17{!scaled[21]}}};
    end
  end

endmodule
