// Sample power for the envelope, clamped to 2^30 - 1 and scaled by 1/64.
module iqc_env_power (
  input  logic               core_clk,
  input  logic signed [15:0] x_i,        // edge 2
  input  logic signed [15:0] x_q,
  output logic [23:0]        power       // edge 4
);

  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [6:0]         low_sum;
  logic [24:0]        high_i;            // edge 3
  logic [24:0]        high_q;
  logic               low_carry;
  logic [25:0]        sum;

  // SQUARES
  assign square_i = x_i * x_i;
  assign square_q = x_q * x_q;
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
