// Image correction datapath of one chain.
module iqc_corr #(
  parameter int POLY_ORDER = 3
) (
  input  logic                                core_clk,
  input  logic                                core_rst,

  // FRONT END
  input  logic [15:0]                         dfe_i,
  input  logic [15:0]                         dfe_q,
  input  logic                                dfe_valid,

  // REFERENCE SAMPLE AT EDGE 0
  output logic [15:0]                         ref_i,       // zero when ref_valid is low
  output logic [15:0]                         ref_q,
  output logic                                ref_valid,

  // ACTIVE BANK
  input  logic [(POLY_ORDER + 1) * 36 - 1:0]  coef_active,  // part p of c_k at [(2k + p) * 18 +: 18]

  // ENVELOPE, EDGE 9
  output logic [11:0]                         env_level,
  output logic                                env_valid,

  // DAC, EDGE 20
  output logic [15:0]                         dac_i,
  output logic [15:0]                         dac_q,
  output logic                                dac_valid
);

  assign ref_i = '0;
  assign ref_q = '0;
  assign ref_valid = 1'b0;
  assign env_level = '0;
  assign env_valid = 1'b0;
  assign dac_i = '0;
  assign dac_q = '0;
  assign dac_valid = 1'b0;

endmodule
