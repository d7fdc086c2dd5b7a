// Magnitude of one complex sample by four vectoring steps, over two cycles.
module iqc_lag_mag (
  input  logic        clk,
  input  logic [31:0] sample,                    // {q, i}
  output logic [9:0]  magnitude                  // |x| times 1.1637, over 64, one cycle after sample
);

  logic [15:0]        abs_i;
  logic [15:0]        abs_q;
  logic signed [17:0] x0;
  logic signed [17:0] y0;
  logic signed [17:0] x1;
  logic signed [17:0] y1;
  logic signed [17:0] x2;
  logic signed [17:0] y2;
  logic signed [17:0] x2_held;
  logic signed [17:0] y2_held;
  logic signed [17:0] x3;
  logic signed [17:0] y3;
  logic signed [17:0] x4;

  // FOLD INTO THE FIRST OCTANT
  // A 16-bit unsigned magnitude also holds |-32768|.
  assign abs_i = sample[15] ? 16'(-sample[15:0]) : sample[15:0];
  assign abs_q = sample[31] ? 16'(-sample[31:16]) : sample[31:16];
  assign x0 = (abs_i > abs_q) ? {2'b00, abs_i} : {2'b00, abs_q};
  assign y0 = (abs_i > abs_q) ? {2'b00, abs_q} : {2'b00, abs_i};

  // STEPS 1 AND 2
  assign x1 = x0 + (y0 >>> 1);
  assign y1 = y0 - (x0 >>> 1);
  assign x2 = y1[17] ? x1 - (y1 >>> 2) : x1 + (y1 >>> 2);
  assign y2 = y1[17] ? y1 + (x1 >>> 2) : y1 - (x1 >>> 2);

  always_ff @(posedge clk) begin
    x2_held <= x2;
    y2_held <= y2;
  end

  // STEPS 3 AND 4
  // The gain of the steps is left in, because the lag metric does not depend on scale.
  assign x3 = y2_held[17] ? x2_held - (y2_held >>> 3) : x2_held + (y2_held >>> 3);
  assign y3 = y2_held[17] ? y2_held + (x2_held >>> 3) : y2_held - (x2_held >>> 3);
  assign x4 = y3[17] ? x3 - (y3 >>> 4) : x3 + (y3 >>> 4);

  assign magnitude = x4[15:6];

endmodule
