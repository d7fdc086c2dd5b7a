// Square root of the envelope power over five stages.
module iqc_sqrt (
  input  logic        core_clk,
  input  logic [23:0] power,             // edge 3
  output logic [11:0] level              // edge 8
);

  // Restoring square root, one result bit from each pair of radicand bits. The remainder never
  // exceeds twice the partial root, which sets the register widths below.
  function automatic logic [24:0] root_bits(
    input logic [11:0] root,
    input logic [12:0] remainder,
    input logic [5:0]  pairs,            // first pair in bits 5:4
    input int          count
  );
    logic [11:0] partial;
    logic [14:0] rest;
    logic [14:0] shifted;
    logic [14:0] trial;
    partial = root;
    rest = {2'b00, remainder};
    for (int j = 0; j < count; j++) begin
      shifted = {rest[12:0], pairs[5 - 2 * j -: 2]};
      trial = {1'b0, partial, 2'b01};
      if (shifted >= trial) begin
        rest = shifted - trial;
        partial = {partial[10:0], 1'b1};
      end else begin
        rest = shifted;
        partial = {partial[10:0], 1'b0};
      end
    end
    return {partial, rest[12:0]};
  endfunction

  logic [24:0] step_1;
  logic [24:0] step_2;
  logic [24:0] step_3;
  logic [24:0] step_4;
  logic [24:0] step_5;
  logic [2:0]  root_1;                   // edge 4
  logic [3:0]  remainder_1;
  logic [17:0] radicand_1;
  logic [5:0]  root_2;                   // edge 5
  logic [6:0]  remainder_2;
  logic [11:0] radicand_2;
  logic [7:0]  root_3;                   // edge 6
  logic [8:0]  remainder_3;
  logic [7:0]  radicand_3;
  logic [9:0]  root_4;                   // edge 7
  logic [10:0] remainder_4;
  logic [3:0]  radicand_4;

  // RESULT BITS 11 TO 9
  assign step_1 = root_bits(12'd0, 13'd0, power[23:18], 3);

  always_ff @(posedge core_clk) begin
    root_1 <= step_1[15:13];
    remainder_1 <= step_1[3:0];
    radicand_1 <= power[17:0];
  end

  // RESULT BITS 8 TO 6
  assign step_2 = root_bits({9'd0, root_1}, {9'd0, remainder_1}, radicand_1[17:12], 3);

  always_ff @(posedge core_clk) begin
    root_2 <= step_2[18:13];
    remainder_2 <= step_2[6:0];
    radicand_2 <= radicand_1[11:0];
  end

  // RESULT BITS 5 AND 4
  assign step_3 = root_bits({6'd0, root_2}, {6'd0, remainder_2}, {radicand_2[11:8], 2'd0}, 2);

  always_ff @(posedge core_clk) begin
    root_3 <= step_3[20:13];
    remainder_3 <= step_3[8:0];
    radicand_3 <= radicand_2[7:0];
  end

  // RESULT BITS 3 AND 2
  assign step_4 = root_bits({4'd0, root_3}, {4'd0, remainder_3}, {radicand_3[7:4], 2'd0}, 2);

  always_ff @(posedge core_clk) begin
    root_4 <= step_4[22:13];
    remainder_4 <= step_4[10:0];
    radicand_4 <= radicand_3[3:0];
  end

  // RESULT BITS 1 AND 0
  assign step_5 = root_bits({2'd0, root_4}, {2'd0, remainder_4}, {radicand_4, 2'd0}, 2);

  always_ff @(posedge core_clk) begin
    level <= step_5[24:13];
  end

endmodule
