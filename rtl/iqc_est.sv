// Shared least-squares estimator: bin sums, image ratios, polynomial fit and shadow load.
module iqc_est #(
  parameter int POLY_ORDER = 3
) (
  // CLOCK AND RESETS
  input  logic              axi_clk,
  input  logic              axi_rst,                // AXI reset in the axi domain
  input  logic              axi_core_pend,          // core reset pending or active, axi domain
  input  logic              test_mode,

  // CONFIGURATION LEVELS, SAMPLED AT THE START OF EACH UPDATE
  input  logic              cfg_chain,
  input  logic              cfg_auto,
  input  logic [2:0]        cfg_mu_shift,
  input  logic [5:0]        cfg_min_pairs,
  input  logic [15:0]       cfg_min_weight,
  input  logic [15:0]       cfg_cond_frac,

  // COMMANDS, ONE-CYCLE PULSES
  input  logic              cmd_start,
  input  logic              cmd_stop,

  // STATUS
  output logic              busy,
  output logic [3:0]        code,
  output logic [7:0]        measured_bins,
  output logic [15:0]       updates,
  output logic              done_pulse,             // update ended with code 1
  output logic              error_pulse,            // update ended with code 2 to 6

  // REQUESTS TO THE CHAINS, AXI_CLK FLOPS, TOGGLES ONE BIT A CHAIN
  output logic [1:0]        collect_start_toggle,
  output logic [1:0]        collect_stop_toggle,
  output logic [1:0]        bin_rd_toggle,
  output logic [7:0]        bin_rd_addr,            // {bin, slot}, held
  output logic [1:0]        wr_toggle,
  output logic [3:0]        wr_addr,                // 2k + part, held
  output logic [17:0]       wr_data,                // held
  output logic [1:0]        swap_toggle,
  output logic [1:0]        load_busy,
  output logic [3:0]        coef_rd_addr,           // active bank, 2k + part

  // RESULTS FROM THE CHAINS, CORE_CLK LEVELS
  input  logic [1:0]        collect_done_toggle,
  input  logic [1:0][3:0]   collect_code,
  input  logic [1:0][63:0]  bin_count,              // 8 bits a bin
  input  logic [1:0][63:0]  bin_rd_data,            // {z_q, z_i, x_q, x_i}
  input  logic [1:0]        bin_rd_ack_toggle,
  input  logic [1:0][17:0]  coef_rd_data,
  input  logic [1:0]        swap_ack_toggle,
  input  logic [1:0][1:0]   swap_code               // 0 done, 1 incomplete, 2 cancelled, 3 dropped
);

  assign busy = 1'b0;
  assign code = '0;
  assign measured_bins = '0;
  assign updates = '0;
  assign done_pulse = 1'b0;
  assign error_pulse = 1'b0;
  assign collect_start_toggle = '0;
  assign collect_stop_toggle = '0;
  assign bin_rd_toggle = '0;
  assign bin_rd_addr = '0;
  assign wr_toggle = '0;
  assign wr_addr = '0;
  assign wr_data = '0;
  assign swap_toggle = '0;
  assign load_busy = '0;
  assign coef_rd_addr = '0;

endmodule
