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

  localparam int TERMS = POLY_ORDER + 1;

  logic signed [15:0]            x_i;          // edge 0
  logic signed [15:0]            x_q;
  logic [20:0]                   valid;        // valid[k] at edge k
  logic signed [15:0]            x14_i;
  logic signed [15:0]            x14_q;
  logic [23:0]                   power;        // edge 3
  logic [11:0]                   level;        // edge 8
  logic [POLY_ORDER * 12 - 1:0]  powers;       // edge 11
  logic [TERMS * 18 - 1:0]       coef_re;
  logic [TERMS * 18 - 1:0]       coef_im;
  logic signed [24:0]            low_sum_re;   // edge 13
  logic signed [25:0]            high_sum_re;
  logic signed [24:0]            low_sum_im;
  logic signed [25:0]            high_sum_im;
  logic signed [17:0]            value_re;     // edge 14
  logic signed [17:0]            value_im;
  logic signed [18:0]            low_i;        // edge 16
  logic signed [26:0]            high_i;
  logic signed [18:0]            low_q;
  logic signed [26:0]            high_q;
  logic signed [15:0]            y_i;          // edge 17
  logic signed [15:0]            y_q;
  logic [31:0]                   y19;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst || !dfe_valid) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= dfe_i;
      x_q <= dfe_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[19:0], dfe_valid};
    end
  end

  assign ref_i = x_i;
  assign ref_q = x_q;
  assign ref_valid = valid[0];

  // SAMPLE DELAY LINE
  iqc_corr_delay #(
    .WIDTH(32),
    .DEPTH(14)
  ) u_x_line (
    .core_clk(core_clk),
    .data_in({x_q, x_i}),
    .data_out({x14_q, x14_i})
  );

  // ENVELOPE
  iqc_env_power u_power (
    .core_clk(core_clk),
    .x_i(x_i),
    .x_q(x_q),
    .power(power)
  );

  iqc_sqrt u_sqrt (
    .core_clk(core_clk),
    .power(power),
    .level(level)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || !valid[8]) begin
      env_level <= '0;
    end else begin
      env_level <= level;
    end
  end

  assign env_valid = valid[9];

  // COEFFICIENT VALUE c(e)
  iqc_poly_powers #(
    .POLY_ORDER(POLY_ORDER)
  ) u_powers (
    .core_clk(core_clk),
    .u2(power[23:12]),
    .level(level),
    .powers(powers)
  );

  for (genvar k = 0; k < TERMS; k++) begin : g_coef
    assign coef_re[k * 18 +: 18] = coef_active[2 * k * 18 +: 18];
    assign coef_im[k * 18 +: 18] = coef_active[(2 * k + 1) * 18 +: 18];
  end

  iqc_poly_terms #(
    .POLY_ORDER(POLY_ORDER)
  ) u_terms_re (
    .core_clk(core_clk),
    .coef(coef_re),
    .powers(powers),
    .low_sum(low_sum_re),
    .high_sum(high_sum_re)
  );

  iqc_poly_terms #(
    .POLY_ORDER(POLY_ORDER)
  ) u_terms_im (
    .core_clk(core_clk),
    .coef(coef_im),
    .powers(powers),
    .low_sum(low_sum_im),
    .high_sum(high_sum_im)
  );

  iqc_poly_sum u_sum_re (
    .core_clk(core_clk),
    .low_sum(low_sum_re),
    .high_sum(high_sum_re),
    .value(value_re)
  );

  iqc_poly_sum u_sum_im (
    .core_clk(core_clk),
    .low_sum(low_sum_im),
    .high_sum(high_sum_im),
    .value(value_im)
  );

  // CORRECTION
  iqc_corr_conj u_conj (
    .core_clk(core_clk),
    .coef_re(value_re),
    .coef_im(value_im),
    .x_i(x14_i),
    .x_q(x14_q),
    .low_i(low_i),
    .high_i(high_i),
    .low_q(low_q),
    .high_q(high_q)
  );

  iqc_corr_round u_round (
    .core_clk(core_clk),
    .low_i(low_i),
    .high_i(high_i),
    .low_q(low_q),
    .high_q(high_q),
    .y_i(y_i),
    .y_q(y_q)
  );

  // The corrected sample waits out the spare cycles before the DAC edge, because the pipeline
  // is narrowest there.
  iqc_corr_delay #(
    .WIDTH(32),
    .DEPTH(2)
  ) u_y_line (
    .core_clk(core_clk),
    .data_in({y_q, y_i}),
    .data_out(y19)
  );

  // DAC REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_rst || !valid[19]) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= y19[15:0];
      dac_q <= y19[31:16];
    end
  end

  assign dac_valid = valid[20];

endmodule
