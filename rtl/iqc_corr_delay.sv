// Register delay line for samples that travel beside the datapath.
module iqc_corr_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge core_clk) begin
    stage[0] <= data_in;
    for (int k = 1; k < DEPTH; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  assign data_out = stage[DEPTH-1];

endmodule
