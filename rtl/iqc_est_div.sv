// Restoring divider of the estimator, one quotient bit a cycle.
module iqc_est_div (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               long_mode,            // 39 quotient bits of a 75-bit dividend, else 17 bits of x 2^17
  input  logic [74:0]        dividend,             // magnitude
  input  logic [47:0]        divisor,              // positive
  output logic               done,                 // one cycle, quotient and overflow valid
  output logic               overflow,             // quotient does not fit
  output logic [38:0]        quotient
);

  logic        busy;
  logic [47:0] remainder;
  logic [74:0] pending;                            // dividend bits still to bring down, top first
  logic [47:0] divisor_q;
  logic [5:0]  count;
  logic [48:0] shifted;
  logic [48:0] difference;
  logic        fits;
  logic [74:0] initial_remainder;

  assign initial_remainder = long_mode ? (dividend >> 39) : dividend;
  assign shifted = {remainder[47:0], pending[74]};
  assign difference = shifted - {1'b0, divisor_q};
  assign fits = !difference[48];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        overflow <= initial_remainder >= {27'd0, divisor};
        busy <= initial_remainder < {27'd0, divisor};
        done <= initial_remainder >= {27'd0, divisor};
        count <= long_mode ? 6'd39 : 6'd17;
      end else if (busy) begin
        count <= count - 6'd1;
        if (count == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= initial_remainder[47:0];
      pending <= long_mode ? (dividend << 36) : '0;
      divisor_q <= divisor;
      quotient <= '0;
    end else if (busy) begin
      remainder <= fits ? difference[47:0] : shifted[47:0];
      pending <= pending << 1;
      quotient <= {quotient[37:0], fits};
    end
  end

endmodule
