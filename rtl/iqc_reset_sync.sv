// Three-flop reset synchronizer with a synchronous, active-high output.
module iqc_reset_sync #(
  parameter bit ACTIVE_LOW = 1'b1        // 1 for a reset pin, 0 for a reset from another domain
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [2:0] stage;
  logic       asserted;

  assign asserted = ACTIVE_LOW ? !reset_in : reset_in;

  // No ASAP7 scan flop has an asynchronous reset, so assertion is sampled like release.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], asserted};
  end

  assign reset_out = stage[2];

endmodule
