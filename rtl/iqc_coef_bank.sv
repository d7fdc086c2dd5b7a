// Active and shadow coefficient banks of one chain, with source select and swap.
module iqc_coef_bank #(
  parameter int POLY_ORDER = 3
) (
  input  logic                                core_clk,
  input  logic                                core_rst,

  // SOURCE SELECT
  input  logic                                src,              // CTRL.SRC: 0 software, 1 estimator
  input  logic                                est_load_busy,    // src is taken only while this is low
  output logic                                src_effective,

  // SOFTWARE, SINGLE-CYCLE PULSES
  input  logic                                sw_wr,
  input  logic [3:0]                          sw_addr,          // 2k + part, part 0 real, 1 imaginary
  input  logic [17:0]                         sw_data,
  input  logic                                sw_swap,

  // ESTIMATOR, SINGLE-CYCLE PULSES
  input  logic                                est_wr,
  input  logic [3:0]                          est_addr,
  input  logic [17:0]                         est_data,
  input  logic                                est_swap,
  input  logic                                est_collect_start, // later estimator swaps are cancelled by a swap or core reset

  // REFERENCE INDEX
  input  logic [31:0]                         ref_index,        // of the sample on the edge 0 registers

  // ACTIVE BANK TO THE TERM STAGE
  output logic [(POLY_ORDER + 1) * 36 - 1:0]  coef_active,      // part p of c_k at [(2k + p) * 18 +: 18]

  // STATUS
  output logic                                shadow_complete,
  output logic [31:0]                         swap_index,
  output logic                                swap_done,        // pulses, one core cycle
  output logic                                swap_refused,     // incomplete bank or cancelled estimator request
  output logic                                dropped_sw,
  output logic                                dropped_est,

  // OUTCOME OF AN ESTIMATOR SWAP REQUEST
  output logic                                est_swap_ack,     // pulse with est_swap_code
  output logic [1:0]                          est_swap_code,    // 0 done, 1 incomplete, 2 cancelled, 3 dropped

  // SOFTWARE READ
  input  logic                                sw_rd_active,     // 0 shadow, 1 active
  input  logic [3:0]                          sw_rd_addr,
  output logic [17:0]                         sw_rd_data,

  // ESTIMATOR READ OF THE ACTIVE BANK
  input  logic [3:0]                          est_rd_addr,
  output logic [17:0]                         est_rd_data
);

  assign src_effective = 1'b0;
  assign coef_active = '0;
  assign shadow_complete = 1'b0;
  assign swap_index = '0;
  assign swap_done = 1'b0;
  assign swap_refused = 1'b0;
  assign dropped_sw = 1'b0;
  assign dropped_est = 1'b0;
  assign est_swap_ack = 1'b0;
  assign est_swap_code = '0;
  assign sw_rd_data = '0;
  assign est_rd_data = '0;

endmodule
