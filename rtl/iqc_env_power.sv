// Sample power for the envelope, clamped to 2^30 - 1 and scaled by 1/64.
module iqc_env_power (
  input  logic               core_clk,
  input  logic signed [15:0] x_i,        // edge 0
  input  logic signed [15:0] x_q,
  output logic [23:0]        power       // edge 3
);

  logic signed [7:0]  high_byte_i;
  logic signed [7:0]  high_byte_q;
  logic [7:0]         low_byte_i;
  logic [7:0]         low_byte_q;
  logic [14:0]        high_square_i;     // edge 1
  logic [14:0]        high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [6:0]         low_sum;
  logic [24:0]        high_i;            // edge 2
  logic [24:0]        high_q;
  logic               low_carry;
  logic [25:0]        sum;

  // BYTE PRODUCTS
  // x^2 = 2^16 h^2 + 2^9 h l + l^2 with h the signed high byte and l the unsigned low byte.
  assign high_byte_i = x_i[15:8];
  assign high_byte_q = x_q[15:8];
  assign low_byte_i = x_i[7:0];
  assign low_byte_q = x_q[7:0];

  always_ff @(posedge core_clk) begin
    high_square_i <= 15'(high_byte_i * high_byte_i);
    high_square_q <= 15'(high_byte_q * high_byte_q);
    cross_i <= high_byte_i * $signed({1'b0, low_byte_i});
    cross_q <= high_byte_q * $signed({1'b0, low_byte_q});
    low_square_i <= low_byte_i * low_byte_i;
    low_square_q <= low_byte_q * low_byte_q;
  end

  // SQUARES
  assign square_i = $signed({1'b0, high_square_i, 16'd0}) + 32'(cross_i) * 512 + $signed({16'd0, low_square_i});
  assign square_q = $signed({1'b0, high_square_q, 16'd0}) + 32'(cross_q) * 512 + $signed({16'd0, low_square_q});
  assign low_sum = {1'b0, square_i[5:0]} + {1'b0, square_q[5:0]};

  // Only the carry of the six low bits is kept, because floor(p / 64) needs nothing else from them.
  always_ff @(posedge core_clk) begin
    high_i <= square_i[30:6];
    high_q <= square_q[30:6];
    low_carry <= low_sum[6];
  end

  // SUM AND CLAMP
  assign sum = {1'b0, high_i} + {1'b0, high_q} + {25'd0, low_carry};

  always_ff @(posedge core_clk) begin
    if (sum[25:24] != 2'b00) begin
      power <= '1;
    end else begin
      power <= sum[23:0];
    end
  end

endmodule
