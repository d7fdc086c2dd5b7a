// Powers u_k of the envelope level, aligned for the term stage.
module iqc_poly_powers #(
  parameter int POLY_ORDER = 3
) (
  input  logic                       core_clk,
  input  logic [11:0]                u2,      // edge 4, floor(p / 2^18)
  input  logic [11:0]                level,   // edge 9
  output logic [POLY_ORDER * 12 - 1:0] powers   // edge 11, u_k at [(k - 1) * 12 +: 12]
);

  logic [11:0] u2_10;
  logic [11:0] u2_11;
  logic [11:0] level_10;
  logic [11:0] level_11;

  // U1 AND U2
  iqc_corr_delay #(
    .WIDTH(12),
    .DEPTH(6)
  ) u_u2_line (
    .core_clk(core_clk),
    .data_in(u2),
    .data_out(u2_10)
  );

  always_ff @(posedge core_clk) begin
    u2_11 <= u2_10;
    level_10 <= level;
    level_11 <= level_10;
  end

  assign powers[11:0] = level_11;
  assign powers[23:12] = u2_11;

  // U3
  if (POLY_ORDER >= 3) begin : g_u3
    logic [23:0] product;
    logic [11:0] u3_11;

    assign product = u2_10 * level_10;

    always_ff @(posedge core_clk) begin
      u3_11 <= product[23:12];
    end

    assign powers[35:24] = u3_11;
  end

  // U4
  if (POLY_ORDER >= 4) begin : g_u4
    logic [23:0] product;
    logic [11:0] u4_11;

    assign product = u2_10 * u2_10;

    always_ff @(posedge core_clk) begin
      u4_11 <= product[23:12];
    end

    assign powers[47:36] = u4_11;
  end

endmodule
