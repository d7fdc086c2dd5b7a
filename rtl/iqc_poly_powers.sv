// Powers u_k of the envelope level, aligned for the term stage.
module iqc_poly_powers #(
  parameter int POLY_ORDER = 3
) (
  input  logic                       core_clk,
  input  logic [11:0]                u2,      // edge 3, floor(p / 2^18)
  input  logic [11:0]                level,   // edge 8
  output logic [POLY_ORDER * 12 - 1:0] powers   // edge 11, u_k at [(k - 1) * 12 +: 12]
);

  logic [11:0] u2_9;
  logic [11:0] u2_10;
  logic [11:0] u2_11;
  logic [11:0] level_9;
  logic [11:0] level_10;
  logic [11:0] level_11;

  // U1 AND U2
  // The level is taken before the envelope output register, which then drives the port alone.
  // Both carry the same value for every valid sample.
  iqc_corr_delay #(
    .WIDTH(12),
    .DEPTH(6)
  ) u_u2_line (
    .core_clk(core_clk),
    .data_in(u2),
    .data_out(u2_9)
  );

  always_ff @(posedge core_clk) begin
    u2_10 <= u2_9;
    u2_11 <= u2_10;
    level_9 <= level;
    level_10 <= level_9;
    level_11 <= level_10;
  end

  assign powers[11:0] = level_11;
  assign powers[23:12] = u2_11;

  // U3
  if (POLY_ORDER >= 3) begin : g_u3
    logic [17:0] low_product;            // edge 10
    logic [17:0] high_product;
    logic [23:0] product;
    logic [11:0] u3_11;

    always_ff @(posedge core_clk) begin
      low_product <= u2_9 * level_9[5:0];
      high_product <= u2_9 * level_9[11:6];
    end

    assign product = {6'd0, low_product} + {high_product, 6'd0};

    always_ff @(posedge core_clk) begin
      u3_11 <= product[23:12];
    end

    assign powers[35:24] = u3_11;
  end

  // U4
  if (POLY_ORDER >= 4) begin : g_u4
    logic [17:0] low_product;            // edge 10
    logic [17:0] high_product;
    logic [23:0] product;
    logic [11:0] u4_11;

    always_ff @(posedge core_clk) begin
      low_product <= u2_9 * u2_9[5:0];
      high_product <= u2_9 * u2_9[11:6];
    end

    assign product = {6'd0, low_product} + {high_product, 6'd0};

    always_ff @(posedge core_clk) begin
      u4_11 <= product[23:12];
    end

    assign powers[47:36] = u4_11;
  end

endmodule
