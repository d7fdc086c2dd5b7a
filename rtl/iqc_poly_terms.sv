// Polynomial terms of one coefficient part, summed over the three nibbles of the powers.
module iqc_poly_terms #(
  parameter int POLY_ORDER = 3
) (
  input  logic                              core_clk,
  input  logic [(POLY_ORDER + 1) * 18 - 1:0] coef,        // c_k at [k * 18 +: 18]
  input  logic [POLY_ORDER * 12 - 1:0]       powers,      // edge 11
  output logic signed [26:0]                 low_sum,     // edge 12
  output logic signed [23:0]                 middle_sum,
  output logic signed [23:0]                 high_sum
);

  logic signed [30:0] low;
  logic signed [23:0] middle;
  logic signed [23:0] high;

  // The rounding constant 2^11 rides in the low sum. Bits 3:0 of the low sum are dropped,
  // because the other sums enter at 2^4 and 2^8 and those bits can never carry.
  always_comb begin
    low = 31'($signed({coef[17:0], 12'h800}));
    middle = '0;
    high = '0;
    for (int k = 1; k <= POLY_ORDER; k++) begin
      low = low + $signed(coef[k * 18 +: 18]) * $signed({1'b0, powers[(k - 1) * 12 +: 4]});
      middle = middle + $signed(coef[k * 18 +: 18]) * $signed({1'b0, powers[(k - 1) * 12 + 4 +: 4]});
      high = high + $signed(coef[k * 18 +: 18]) * $signed({1'b0, powers[(k - 1) * 12 + 8 +: 4]});
    end
  end

  always_ff @(posedge core_clk) begin
    low_sum <= low[30:4];
    middle_sum <= middle;
    high_sum <= high;
  end

endmodule
