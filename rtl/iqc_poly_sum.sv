// Coefficient value c(e) of one part, rounded and saturated to 18 bits.
module iqc_poly_sum (
  input  logic               core_clk,
  input  logic signed [26:0] low_sum,    // edge 12
  input  logic signed [23:0] middle_sum,
  input  logic signed [23:0] high_sum,
  output logic signed [17:0] value       // edge 13
);

  logic signed [28:0] sum;
  logic signed [20:0] scaled;

  assign sum = 29'(low_sum) + 29'(middle_sum) + 29'($signed({high_sum, 4'd0}));
  assign scaled = sum[28:8];

  always_ff @(posedge core_clk) begin
    if (scaled[20:17] == 4'b0000 || scaled[20:17] == 4'b1111) begin
      value <= scaled[17:0];
    end else begin
      value <= {scaled[20], {17{!scaled[20]}}};
    end
  end

endmodule
