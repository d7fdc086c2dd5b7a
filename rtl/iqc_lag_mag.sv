// Magnitude of one complex sample by four vectoring steps, one pipeline stage a step.
module iqc_lag_mag (
  input  logic        clk,
  input  logic [31:0] sample,                    // {q, i}
  output logic [9:0]  magnitude                  // |x| times 1.1637, over 64, registered six cycles after sample
);

  logic [15:0]        abs_i;
  logic [15:0]        abs_q;
  logic signed [17:0] x0;
  logic signed [17:0] y0;
  logic signed [17:0] x1;
  logic signed [17:0] y1;
  logic signed [17:0] x2;
  logic signed [17:0] y2;
  logic signed [17:0] x3;
  logic signed [17:0] y3;
  logic signed [17:0] x4;

  // ABSOLUTE VALUES
  // A 16-bit unsigned magnitude also holds |-32768|.
  always_ff @(posedge clk) begin
    abs_i <= sample[15] ? 16'(-sample[15:0]) : sample[15:0];
    abs_q <= sample[31] ? 16'(-sample[31:16]) : sample[31:16];
  end

  // FOLD INTO THE FIRST OCTANT
  always_ff @(posedge clk) begin
    x0 <= (abs_i > abs_q) ? {2'b00, abs_i} : {2'b00, abs_q};
    y0 <= (abs_i > abs_q) ? {2'b00, abs_q} : {2'b00, abs_i};
  end

  // STEPS
  // The gain of the steps is left in, because the lag metric does not depend on scale.
  always_ff @(posedge clk) begin
    x1 <= x0 + (y0 >>> 1);
    y1 <= y0 - (x0 >>> 1);
    x2 <= y1[17] ? x1 - (y1 >>> 2) : x1 + (y1 >>> 2);
    y2 <= y1[17] ? y1 + (x1 >>> 2) : y1 - (x1 >>> 2);
    x3 <= y2[17] ? x2 - (y2 >>> 3) : x2 + (y2 >>> 3);
    y3 <= y2[17] ? y2 + (x2 >>> 3) : y2 - (x2 >>> 3);
  end

  assign x4 = y3[17] ? x3 - (y3 >>> 4) : x3 + (y3 >>> 4);

  always_ff @(posedge clk) begin
    magnitude <= x4[15:6];
  end

endmodule
