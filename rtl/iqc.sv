// Envelope-tracking-aware IQ image corrector for two uplink chains.
module iqc #(
  parameter int POLY_ORDER = 3
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        fb_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        fb_rst_n,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // FRONT END
  input  logic [15:0] dfe0_i,
  input  logic [15:0] dfe0_q,
  input  logic        dfe0_valid,
  input  logic [15:0] dfe1_i,
  input  logic [15:0] dfe1_q,
  input  logic        dfe1_valid,

  // DAC
  output logic [15:0] dac0_i,
  output logic [15:0] dac0_q,
  output logic        dac0_valid,
  output logic [15:0] dac1_i,
  output logic [15:0] dac1_q,
  output logic        dac1_valid,

  // ENVELOPE
  output logic [11:0] env0_level,
  output logic        env0_valid,
  output logic [11:0] env1_level,
  output logic        env1_valid,

  // FEEDBACK
  input  logic [63:0] fb0_data,
  input  logic [1:0]  fb0_valid,
  input  logic [63:0] fb1_data,
  input  logic [1:0]  fb1_valid,

  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  // Scan is stitched after synthesis.
  assign scan_out = '0;

  assign dac0_i = '0;
  assign dac0_q = '0;
  assign dac0_valid = 1'b0;
  assign dac1_i = '0;
  assign dac1_q = '0;
  assign dac1_valid = 1'b0;
  assign env0_level = '0;
  assign env0_valid = 1'b0;
  assign env1_level = '0;
  assign env1_valid = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = '0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = '0;
  assign s_axi_rvalid = 1'b0;
  assign irq = 1'b0;

endmodule
