// Polynomial terms of one coefficient part, as products with the two halves of each power.
module iqc_poly_terms #(
  parameter int POLY_ORDER = 3
) (
  input  logic                              core_clk,
  input  logic [(POLY_ORDER + 1) * 18 - 1:0] coef,        // c_k at [k * 18 +: 18]
  input  logic [POLY_ORDER * 12 - 1:0]       powers,      // edge 11
  output logic signed [24:0]                 low_sum,     // edge 13, units of 2^6
  output logic signed [25:0]                 high_sum     // edge 13, units of 2^6
);

  logic signed [17:0]                   c0;               // edge 12
  logic [POLY_ORDER-1:0][23:0]          low_products;
  logic [POLY_ORDER-1:0][23:0]          high_products;
  logic signed [30:0]                   low;
  logic signed [25:0]                   high;

  // HALF PRODUCTS
  // The active bank is read here, so a swap lands between two samples.
  always_ff @(posedge core_clk) begin
    c0 <= coef[17:0];
    for (int k = 1; k <= POLY_ORDER; k++) begin
      low_products[k - 1] <= 24'($signed(coef[k * 18 +: 18]) * $signed({1'b0, powers[(k - 1) * 12 +: 6]}));
      high_products[k - 1] <= 24'($signed(coef[k * 18 +: 18]) * $signed({1'b0, powers[(k - 1) * 12 + 6 +: 6]}));
    end
  end

  // SUMS BY HALF
  // The rounding constant 2^11 rides in the low sum. Its six low bits are dropped, because the
  // high sum enters at 2^6 and those bits can never carry.
  always_comb begin
    low = 31'($signed({c0, 12'h800}));
    high = '0;
    for (int k = 0; k < POLY_ORDER; k++) begin
      low = low + 31'($signed(low_products[k]));
      high = high + 26'($signed(high_products[k]));
    end
  end

  always_ff @(posedge core_clk) begin
    low_sum <= low[30:6];
    high_sum <= high;
  end

endmodule
