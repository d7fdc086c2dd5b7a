// Two-clock 64 x 64 register file on the fakeregfile_64x64 macro.
module iqc_sram_2clk_64x64 (
  input  logic        wclk,
  input  logic        wenable,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        renable,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Whole words only, so the mask is tied to ones.
  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wenable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (renable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
