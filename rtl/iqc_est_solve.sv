// Estimator arithmetic: bin sums, image ratios, weighted fit and new shadow values.
module iqc_est_solve #(
  parameter int POLY_ORDER = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,

  // SETTINGS OF THE UPDATE
  input  logic [2:0]  mu_shift,
  input  logic [5:0]  min_pairs,
  input  logic [15:0] min_weight,
  input  logic [15:0] cond_frac,

  // BINS
  input  logic        bin_start,
  input  logic [2:0]  bin_index,
  input  logic [5:0]  bin_count,
  input  logic        pair_valid,
  input  logic [63:0] pair,                        // {z_q, z_i, x_q, x_i}
  input  logic        bin_end,
  output logic        pair_ready,

  // FIT
  input  logic        fit_start,
  output logic [3:0]  coef_addr,                   // active coefficient, 2k + part
  input  logic [17:0] coef_data,

  // RESULTS
  output logic        idle,
  output logic [1:0]  result,                      // 1 ok, 2 too few bins or singular, 3 saturated
  output logic [7:0]  measured,
  input  logic [3:0]  new_addr,
  output logic [17:0] new_coef
);

  localparam int K = POLY_ORDER + 1;
  localparam int NA = K * (K + 1) / 2;             // upper triangle of the normal matrix
  localparam int NREG = (NA + 2 * K + 1 > 19) ? NA + 2 * K + 1 : 19;
  localparam int TMP = NA + 2 * K;

  // BIN PHASE REGISTER MAP
  localparam int R_A = 7;
  localparam int R_BRE = 8;
  localparam int R_BIM = 9;
  localparam int R_Q = 10;                         // q1re, q1im, q2re, q2im
  localparam int R_G = 14;
  localparam int R_NV = 15;                        // nre, nim, vre, vim

  // CONSTANTS
  function automatic logic signed [31:0] tau(input logic [2:0] bin, input logic [3:0] power);
    longint value;
    tau = '0;
    for (int b = 0; b < 8; b++) begin
      for (int n = 0; n < 9; n++) begin
        value = 64'd1 << (3 * (8 - n));
        for (int p = 0; p < n; p++) begin
          value = value * (2 * b - 7);
        end
        if (bin == 3'(b) && power == 4'(n)) begin
          tau = 32'(value);
        end
      end
    end
  endfunction

  function automatic logic signed [31:0] convert(input logic [2:0] j, input logic [2:0] k);
    int value;
    convert = '0;
    for (int jj = 0; jj < 5; jj++) begin
      for (int kk = 0; kk <= jj; kk++) begin
        value = 1 << kk;
        for (int p = 0; p < kk; p++) begin
          value = value * (jj - p) / (p + 1);
        end
        if ((jj - kk) % 2 == 1) begin
          value = -value;
        end
        if (j == 3'(jj) && k == 3'(kk)) begin
          convert = value;
        end
      end
    end
  endfunction

  function automatic logic [4:0] entry(input logic [2:0] row, input logic [2:0] column);
    int index;
    index = 0;
    for (int r = 0; r < K; r++) begin
      for (int c = r; c < K; c++) begin
        if (row == 3'(r) && column == 3'(c)) begin
          entry = 5'(index);
        end
        index++;
      end
    end
    if (row >= 3'(K) || column >= 3'(K) || column < row) begin
      entry = '0;
    end
  endfunction

  function automatic logic [4:0] rhs(input logic [2:0] row, input logic part);
    rhs = 5'(NA) + {row, 1'b0} + 5'(part);
  endfunction

  function automatic logic [6:0] bit_length(input logic [75:0] value);
    bit_length = '0;
    for (int i = 0; i < 76; i++) begin
      if (value[i]) begin
        bit_length = 7'(i + 1);
      end
    end
  endfunction

  // STEPS
  typedef enum logic [5:0] {
    S_IDLE, S_PAIRS, S_RAW, S_SETTLE,
    S_R11, S_NORM_A, S_R12RE, S_R12IM, S_P1, S_P2, S_G, S_COND, S_NV1, S_NV2,
    S_DEN, S_NRE, S_NIM, S_DIVIDE,
    S_EMAX, S_WEIGHT, S_COUNT, S_A00, S_A00_STORE, S_Y, S_S, S_A,
    S_PIVOT, S_TRAIL, S_ELIM_A, S_ELIM_S, S_BACK,
    S_CONV, S_COEF_WAIT, S_NEW
  } step_t;

  typedef enum logic [2:0] {A_REG, A_YD, A_W, A_BIN, A_COEF, A_ONE} a_kind_t;
  typedef enum logic [1:0] {B_REG, B_CONST, B_BIN, B_W} b_kind_t;

  step_t              step;
  step_t              after_divide;
  logic [1:0]         phase;                       // 0 issue, 1 and 2 drain, 3 post
  logic [2:0]         term;
  logic [2:0]         last_term;
  logic [2:0]         bin;
  logic [5:0]         count;
  logic [2:0]         row;                         // i, or the bin during the fit
  logic [2:0]         column;                      // k
  logic [2:0]         pivot;                       // j
  logic [1:0]         sub;                         // n
  logic               part;
  logic [2:0]         wait_count;

  logic signed [39:0] regs [NREG];
  logic signed [34:0] yd [16];                     // image ratio, then weighted ratio, then new value
  logic [15:0]        weight [8];
  logic [5:0]         exponent [8];
  logic signed [7:0]  shift;
  logic signed [7:0]  fit_shift;                   // sA
  logic [75:0]        magnitude_or;
  logic               divisor_nonzero;
  logic signed [75:0] trail_max;
  logic [5:0]         largest;                     // E, over the measured bins
  logic               negative;

  // MULTIPLY-ACCUMULATE
  logic               issue;
  logic signed [39:0] a_value;
  logic signed [31:0] b_value;
  logic               negate;
  logic               clear;
  logic               raw;
  logic signed [75:0] acc;
  logic               raw_valid;
  logic [2:0]         raw_dest;
  logic signed [31:0] raw_product;

  iqc_est_mac u_mac (
    .clk         (clk),
    .rst         (rst),
    .issue       (issue),
    .a           (a_value),
    .b           (b_value),
    .negate      (negate),
    .clear       (clear),
    .raw         (raw),
    .raw_index   (term),
    .acc         (acc),
    .raw_valid   (raw_valid),
    .raw_dest    (raw_dest),
    .raw_product (raw_product)
  );

  // DIVIDER
  logic               divide_start;
  logic               divide_long;
  logic [74:0]        dividend;
  logic [47:0]        divisor;
  logic               divide_done;
  logic               divide_overflow;
  logic [38:0]        quotient;

  iqc_est_div u_div (
    .clk       (clk),
    .rst       (rst),
    .start     (divide_start),
    .long_mode (divide_long),
    .dividend  (dividend),
    .divisor   (divisor),
    .done      (divide_done),
    .overflow  (divide_overflow),
    .quotient  (quotient)
  );

  // ACCUMULATOR VIEWS
  logic [75:0]        acc_magnitude;
  logic [75:0]        norm_source;
  logic [6:0]         norm_length;
  logic signed [7:0]  shift_amount;
  logic signed [75:0] shifted;
  logic               fits_40;
  logic               fits_31;
  logic               fits_18;
  logic signed [39:0] signed_quotient;
  logic signed [75:0] trail_next;

  assign acc_magnitude = acc[75] ? 76'(-acc) : 76'(acc);
  always_comb begin
    case (step)
      S_P1, S_NV1: norm_source = magnitude_or | acc_magnitude;
      S_TRAIL: norm_source = trail_next;
      default: norm_source = acc_magnitude;
    endcase
  end

  assign norm_length = bit_length(norm_source);

  always_comb begin
    case (step)
      S_A00_STORE, S_A: shift_amount = fit_shift;
      S_S: shift_amount = fit_shift + 8'sd5;
      S_G: shift_amount = 8'sd22;
      S_CONV: shift_amount = $signed({5'd0, mu_shift});
      S_NEW: shift_amount = 8'sd11;
      default: shift_amount = shift;
    endcase
  end

  assign shifted = (shift_amount >= 0) ? (acc >>> shift_amount) : (acc <<< (-shift_amount));
  assign fits_40 = (shifted >= -(76'sd1 <<< 39)) && (shifted < (76'sd1 <<< 39));
  assign fits_31 = (shifted >= -(76'sd1 <<< 30)) && (shifted < (76'sd1 <<< 30));
  assign fits_18 = (shifted >= -(76'sd1 <<< 17)) && (shifted < (76'sd1 <<< 17));
  assign signed_quotient = negative ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
  assign trail_next = (row == pivot + 3'd1 || acc > trail_max) ? acc : trail_max;

  assign dividend = divide_long ? acc_magnitude[74:0] : {27'd0, acc_magnitude[47:0]};
  assign divide_long = (after_divide == S_BACK);

  // OPERANDS OF THE CURRENT TERM
  a_kind_t            a_kind;
  b_kind_t            b_kind;
  logic [4:0]         a_index;
  logic [4:0]         b_index;
  logic [3:0]         yd_index;
  logic signed [31:0] b_constant;
  logic               a_field;                     // x_i, x_q
  logic [1:0]         b_field;                     // x_i, x_q, z_i, z_q
  logic signed [31:0] cond_scale;

  assign cond_scale = (cond_frac == 16'd0) ? 32'sd64 : $signed({10'd0, cond_frac, 6'd0});

  always_comb begin
    a_kind = A_REG;
    b_kind = B_REG;
    a_index = '0;
    b_index = '0;
    yd_index = new_addr;
    b_constant = 32'sd1;
    a_field = 1'b0;
    b_field = 2'd0;
    negate = 1'b0;
    last_term = '0;
    raw = 1'b0;
    case (step)
      S_RAW: begin
        raw = 1'b1;
        a_kind = A_BIN;
        b_kind = B_BIN;
        last_term = 3'd6;
        case (term)
          3'd0: begin a_field = 1'b0; b_field = 2'd0; end
          3'd1: begin a_field = 1'b1; b_field = 2'd1; end
          3'd2: begin a_field = 1'b0; b_field = 2'd1; end
          3'd3: begin a_field = 1'b0; b_field = 2'd2; end
          3'd4: begin a_field = 1'b1; b_field = 2'd3; end
          3'd5: begin a_field = 1'b0; b_field = 2'd3; end
          default: begin a_field = 1'b1; b_field = 2'd2; end
        endcase
      end
      S_R11, S_R12RE: begin
        b_kind = B_CONST;
        last_term = 3'd1;
        a_index = {4'd0, term[0]};
        negate = (step == S_R12RE) && term[0];
      end
      S_R12IM: begin
        b_kind = B_CONST;
        a_index = 5'd2;
        b_constant = -32'sd2;
      end
      S_P1, S_P2: begin
        // p1re = S3 + S4, p1im = S5 - S6, p2re = S3 - S4, p2im = S5 + S6
        b_kind = B_CONST;
        last_term = 3'd1;
        a_index = 5'd3 + {3'd0, sub[0], 1'b0} + {4'd0, term[0]};
        negate = term[0] && (sub == 2'd1 || sub == 2'd2);
      end
      S_G: begin
        a_index = 5'(R_A);
        b_index = 5'(R_A);
      end
      S_COND: begin
        last_term = 3'd3;
        case (term)
          3'd0: begin a_index = 5'(R_G); b_kind = B_CONST; b_constant = cond_scale; end
          3'd1: begin a_index = 5'(R_A); b_index = 5'(R_A); negate = 1'b1; end
          3'd2: begin a_index = 5'(R_BRE); b_index = 5'(R_BRE); end
          default: begin a_index = 5'(R_BIM); b_index = 5'(R_BIM); end
        endcase
      end
      S_NV1, S_NV2: begin
        last_term = 3'd2;
        case ({sub, term[1:0]})
          4'b00_00: begin a_index = 5'(R_A); b_index = 5'(R_Q + 2); end
          4'b00_01: begin a_index = 5'(R_BRE); b_index = 5'(R_Q); negate = 1'b1; end
          4'b00_10: begin a_index = 5'(R_BIM); b_index = 5'(R_Q + 1); negate = 1'b1; end
          4'b01_00: begin a_index = 5'(R_A); b_index = 5'(R_Q + 3); end
          4'b01_01: begin a_index = 5'(R_BRE); b_index = 5'(R_Q + 1); negate = 1'b1; end
          4'b01_10: begin a_index = 5'(R_BIM); b_index = 5'(R_Q); end
          4'b10_00: begin a_index = 5'(R_A); b_index = 5'(R_Q); end
          4'b10_01: begin a_index = 5'(R_BRE); b_index = 5'(R_Q + 2); negate = 1'b1; end
          4'b10_10: begin a_index = 5'(R_BIM); b_index = 5'(R_Q + 3); end
          4'b11_00: begin a_index = 5'(R_A); b_index = 5'(R_Q + 1); end
          4'b11_01: begin a_index = 5'(R_BRE); b_index = 5'(R_Q + 3); negate = 1'b1; end
          default: begin a_index = 5'(R_BIM); b_index = 5'(R_Q + 2); negate = 1'b1; end
        endcase
      end
      S_DEN: begin
        last_term = 3'd1;
        a_index = 5'(R_NV + 2) + {4'd0, term[0]};
        b_index = 5'(R_NV + 2) + {4'd0, term[0]};
      end
      S_NRE: begin
        last_term = 3'd1;
        a_index = 5'(R_NV) + {4'd0, term[0]};
        b_index = 5'(R_NV + 2) + {4'd0, term[0]};
      end
      S_NIM: begin
        last_term = 3'd1;
        a_index = term[0] ? 5'(R_NV) : 5'(R_NV + 1);
        b_index = term[0] ? 5'(R_NV + 3) : 5'(R_NV + 2);
        negate = term[0];
      end
      S_A00, S_A: begin
        a_kind = A_W;
        b_kind = B_CONST;
        last_term = 3'd7;
        b_constant = tau(term, {1'b0, pivot} + {1'b0, column});
      end
      S_Y: begin
        a_kind = A_YD;
        b_kind = B_W;
        yd_index = {row, part};
      end
      S_S: begin
        a_kind = A_YD;
        b_kind = B_CONST;
        last_term = 3'd7;
        yd_index = {term, part};
        b_constant = tau(term, {1'b0, pivot}) >>> 12;
      end
      S_PIVOT: begin
        a_index = entry(pivot, pivot);
      end
      S_TRAIL: begin
        last_term = 3'd1;
        a_index = term[0] ? entry(pivot, row) : entry(row, row);
        b_index = term[0] ? entry(pivot, row) : entry(pivot, pivot);
        negate = term[0];
      end
      S_ELIM_A: begin
        last_term = 3'd1;
        a_index = term[0] ? entry(pivot, row) : entry(row, column);
        b_index = term[0] ? entry(pivot, column) : entry(pivot, pivot);
        negate = term[0];
      end
      S_ELIM_S: begin
        last_term = 3'd1;
        a_index = term[0] ? rhs(pivot, part) : rhs(row, part);
        b_index = term[0] ? entry(pivot, row) : entry(pivot, pivot);
        negate = term[0];
      end
      S_BACK: begin
        // s[j] 2^28 minus A[j][k] alpha_k over k > j
        last_term = 3'(K - 1) - pivot;
        if (term == 3'd0) begin
          a_index = rhs(pivot, part);
          b_index = entry(pivot, pivot);
          b_kind = B_CONST;
          b_constant = 32'sd1 <<< 28;
        end else begin
          a_index = rhs(pivot + term, part);
          b_index = entry(pivot, pivot + term);
          negate = 1'b1;
        end
      end
      S_CONV: begin
        // P_k = sum over j >= k of convert(j, k) alpha_j
        last_term = 3'(K - 1) - column;
        a_index = rhs(column + term, part);
        b_kind = B_CONST;
        b_constant = convert(column + term, column);
      end
      S_NEW: begin
        last_term = 3'd2;
        b_kind = B_CONST;
        case (term)
          3'd0: begin a_kind = A_COEF; b_constant = 32'sd2048; end
          3'd1: begin a_index = 5'(TMP); negate = 1'b1; end
          default: begin a_kind = A_ONE; b_constant = 32'sd1024; end
        endcase
      end
      default: begin
      end
    endcase
  end

  logic [63:0]        pair_q;
  logic signed [15:0] a_bin;
  logic signed [15:0] b_bin;

  assign a_bin = a_field ? pair_q[31:16] : pair_q[15:0];
  assign b_bin = pair_q[16 * b_field +: 16];

  logic signed [39:0] a_register;
  logic signed [39:0] b_register;
  logic signed [34:0] yd_read;

  assign a_register = regs[a_index];
  assign b_register = regs[b_index];
  assign yd_read = yd[yd_index];

  always_comb begin
    case (a_kind)
      A_YD: a_value = 40'(yd_read);
      A_W: a_value = {24'd0, weight[term]};
      A_BIN: a_value = 40'(a_bin);
      A_COEF: a_value = 40'($signed(coef_data));
      A_ONE: a_value = 40'sd1;
      default: a_value = a_register;
    endcase
    case (b_kind)
      B_CONST: b_value = b_constant;
      B_BIN: b_value = 32'(b_bin);
      B_W: b_value = {16'd0, weight[row]};
      default: b_value = 32'(b_register);
    endcase
  end

  assign issue = (phase == 2'd0) && (step inside {S_RAW, S_R11, S_R12RE, S_R12IM, S_P1, S_P2, S_G,
                 S_COND, S_NV1, S_NV2, S_DEN, S_NRE, S_NIM, S_A00, S_A, S_Y, S_S, S_TRAIL,
                 S_ELIM_A, S_ELIM_S, S_BACK, S_CONV, S_NEW});
  assign clear = (term == 3'd0);

  // WRITE PORTS
  logic               post;
  logic               reg_write;
  logic [4:0]         reg_index;
  logic signed [39:0] reg_value;
  logic               yd_write;
  logic [3:0]         yd_write_index;
  logic signed [34:0] yd_value;

  assign post = (phase == 2'd3);

  always_comb begin
    reg_write = 1'b0;
    reg_index = '0;
    reg_value = shifted[39:0];
    yd_write = 1'b0;
    yd_write_index = '0;
    yd_value = shifted[34:0];
    case (step)
      S_NORM_A: begin
        reg_write = 1'b1;
        reg_index = 5'(R_A);
      end
      S_R12RE: begin
        reg_write = post;
        reg_index = 5'(R_BRE);
      end
      S_R12IM: begin
        reg_write = post;
        reg_index = 5'(R_BIM);
      end
      S_P2: begin
        reg_write = post;
        reg_index = 5'(R_Q) + {3'd0, sub};
      end
      S_G: begin
        reg_write = post;
        reg_index = 5'(R_G);
      end
      S_NV2: begin
        reg_write = post;
        reg_index = 5'(R_NV) + {3'd0, sub};
      end
      S_A00_STORE: begin
        reg_write = 1'b1;
        reg_index = '0;
      end
      S_S: begin
        reg_write = post;
        reg_index = rhs(pivot, part);
      end
      S_A: begin
        reg_write = post;
        reg_index = entry(pivot, column);
      end
      S_ELIM_A: begin
        reg_write = post;
        reg_index = entry(row, column);
      end
      S_ELIM_S: begin
        reg_write = post;
        reg_index = rhs(row, part);
      end
      S_CONV: begin
        reg_write = post;
        reg_index = 5'(TMP);
      end
      S_DIVIDE: begin
        reg_value = signed_quotient;
        yd_value = 35'(signed_quotient);
        if (divide_done && !divide_overflow) begin
          if (after_divide == S_BACK) begin
            reg_write = 1'b1;
            reg_index = rhs(pivot, part);
          end else begin
            yd_write = 1'b1;
            yd_write_index = {bin, after_divide == S_NIM};
          end
        end
      end
      S_Y: begin
        yd_write = post;
        yd_write_index = {row, part};
        yd_value = measured[row] ? acc[34:0] : '0;
      end
      S_NEW: begin
        yd_write = post;
        yd_write_index = {column, part};
      end
      default: begin
      end
    endcase
  end

  // STORAGE
  // Raw sums take the products of the pairs directly, past the accumulator.
  always_ff @(posedge clk) begin
    if (reg_write) begin
      regs[reg_index] <= reg_value;
    end
    if (yd_write) begin
      yd[yd_write_index] <= yd_value;
    end
    if (step == S_IDLE && bin_start) begin
      for (int r = 0; r < 7; r++) begin
        regs[r] <= '0;
      end
    end
    if (raw_valid) begin
      regs[5'(raw_dest)] <= regs[5'(raw_dest)] + 40'(raw_product);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      step <= S_IDLE;
      phase <= 2'd0;
      term <= '0;
      result <= '0;
      measured <= '0;
      largest <= '0;
      divide_start <= 1'b0;
      coef_addr <= '0;
    end else begin
      divide_start <= 1'b0;

      // issue terms, then wait two cycles for the accumulator
      if (issue) begin
        if (term == last_term) begin
          term <= '0;
          phase <= 2'd1;
        end else begin
          term <= term + 3'd1;
        end
      end else if (phase == 2'd1) begin
        phase <= 2'd2;
      end else if (phase == 2'd2) begin
        phase <= 2'd3;
      end

      case (step)
        S_IDLE: begin
          if (bin_start) begin
            bin <= bin_index;
            count <= bin_count;
            step <= S_PAIRS;
          end else if (fit_start) begin
            result <= '0;
            step <= S_EMAX;
          end
        end

        // BIN SUMS
        S_PAIRS: begin
          if (pair_valid) begin
            pair_q <= pair;
            step <= S_RAW;
            phase <= 2'd0;
          end else if (bin_end) begin
            step <= S_SETTLE;
            wait_count <= 3'd3;
          end
        end
        S_RAW: begin
          if (issue && term == last_term) begin
            step <= S_PAIRS;
            phase <= 2'd0;
          end
        end
        S_SETTLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            phase <= 2'd0;
            if (count == 6'd0 || count < min_pairs) begin
              measured[bin] <= 1'b0;
              step <= S_IDLE;
            end else begin
              step <= S_R11;
            end
          end
        end

        // NORMALIZED CORRELATIONS
        S_R11: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (acc == '0) begin
              measured[bin] <= 1'b0;
              step <= S_IDLE;
            end else begin
              exponent[bin] <= norm_length[5:0];
              shift <= $signed({1'b0, norm_length}) - 8'sd23;
              step <= S_NORM_A;
            end
          end
        end
        S_NORM_A: begin
          weight[bin] <= shifted[22:7];
          step <= S_R12RE;
        end
        S_R12RE: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            step <= S_R12IM;
          end
        end
        S_R12IM: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            sub <= 2'd0;
            magnitude_or <= '0;
            step <= S_P1;
          end
        end
        S_P1: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            sub <= sub + 2'd1;
            magnitude_or <= magnitude_or | acc_magnitude;
            if (sub == 2'd3) begin
              if ((magnitude_or | acc_magnitude) == '0) begin
                measured[bin] <= 1'b0;
                step <= S_IDLE;
              end else begin
                shift <= $signed({1'b0, norm_length}) - 8'sd23;
                step <= S_P2;
              end
            end
          end
        end
        S_P2: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            sub <= sub + 2'd1;
            if (sub == 2'd3) begin
              step <= S_G;
            end
          end
        end
        S_G: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            step <= S_COND;
          end
        end
        S_COND: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!acc[75]) begin
              measured[bin] <= 1'b0;
              step <= S_IDLE;
            end else begin
              sub <= 2'd0;
              magnitude_or <= '0;
              divisor_nonzero <= 1'b0;
              step <= S_NV1;
            end
          end
        end

        // NUMERATOR AND DIVISOR
        S_NV1: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            sub <= sub + 2'd1;
            magnitude_or <= magnitude_or | acc_magnitude;
            if (sub[1] && acc != '0) begin
              divisor_nonzero <= 1'b1;
            end
            if (sub == 2'd3) begin
              if (!divisor_nonzero && acc == '0) begin
                measured[bin] <= 1'b0;
                step <= S_IDLE;
              end else begin
                shift <= $signed({1'b0, norm_length}) - 8'sd23;
                step <= S_NV2;
              end
            end
          end
        end
        S_NV2: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            sub <= sub + 2'd1;
            if (sub == 2'd3) begin
              step <= S_DEN;
            end
          end
        end
        S_DEN: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (acc == '0) begin
              measured[bin] <= 1'b0;
              step <= S_IDLE;
            end else begin
              divisor <= acc[47:0];
              step <= S_NRE;
            end
          end
        end
        S_NRE, S_NIM: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            negative <= acc[75];
            divide_start <= 1'b1;
            after_divide <= step;
            step <= S_DIVIDE;
          end
        end
        S_DIVIDE: begin
          if (divide_done) begin
            if (after_divide == S_BACK) begin
              if (divide_overflow) begin
                result <= 2'd3;
                step <= S_IDLE;
              end else begin
                part <= !part;
                step <= S_BACK;
                if (part) begin
                  if (pivot == 3'd0) begin
                    column <= '0;
                    step <= S_CONV;
                  end else begin
                    pivot <= pivot - 3'd1;
                  end
                end
              end
            end else if (divide_overflow) begin
              measured[bin] <= 1'b0;
              step <= S_IDLE;
            end else if (after_divide == S_NRE) begin
              step <= S_NIM;
            end else begin
              measured[bin] <= 1'b1;
              if (exponent[bin] > largest) begin
                largest <= exponent[bin];
              end
              step <= S_IDLE;
            end
          end
        end

        // WEIGHTS
        S_EMAX: begin
          row <= '0;
          step <= S_WEIGHT;
        end
        S_WEIGHT: begin
          if (measured[row] && (weight[row] >> (largest - exponent[row])) != 16'd0) begin
            weight[row] <= weight[row] >> (largest - exponent[row]);
          end else begin
            measured[row] <= 1'b0;
            weight[row] <= min_weight;
          end
          row <= row + 3'd1;
          if (row == 3'd7) begin
            step <= S_COUNT;
          end
        end
        S_COUNT: begin
          if ($countones(measured) < K) begin
            result <= 2'd2;
            step <= S_IDLE;
          end else begin
            pivot <= '0;
            column <= '0;
            phase <= 2'd0;
            step <= S_A00;
          end
        end

        // NORMAL EQUATIONS
        S_A00: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            fit_shift <= $signed({1'b0, norm_length}) - 8'sd30;
            step <= S_A00_STORE;
          end
        end
        S_A00_STORE: begin
          row <= '0;
          part <= 1'b0;
          step <= S_Y;
        end
        S_Y: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            part <= !part;
            if (part) begin
              row <= row + 3'd1;
              if (row == 3'd7) begin
                pivot <= '0;
                step <= S_S;
              end
            end
          end
        end
        S_S: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!fits_40) begin
              result <= 2'd3;
              step <= S_IDLE;
            end else begin
              part <= !part;
              if (part) begin
                pivot <= pivot + 3'd1;
                if (pivot == 3'(K - 1)) begin
                  pivot <= '0;
                  column <= 3'd1;
                  step <= S_A;
                end
              end
            end
          end
        end
        S_A: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (column == 3'(K - 1)) begin
              pivot <= pivot + 3'd1;
              column <= pivot + 3'd1;
              if (pivot == 3'(K - 1)) begin
                pivot <= '0;
                step <= S_PIVOT;
              end
            end else begin
              column <= column + 3'd1;
            end
          end
        end

        // ELIMINATION
        S_PIVOT: begin
          if (a_register <= 40'sd0) begin
            result <= 2'd2;
            step <= S_IDLE;
          end else if (pivot == 3'(K - 1)) begin
            part <= 1'b0;
            step <= S_BACK;
          end else begin
            row <= pivot + 3'd1;
            phase <= 2'd0;
            step <= S_TRAIL;
          end
        end
        S_TRAIL: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            trail_max <= trail_next;
            row <= row + 3'd1;
            if (row == 3'(K - 1)) begin
              if (trail_next <= 76'sd0) begin
                result <= 2'd2;
                step <= S_IDLE;
              end else begin
                shift <= $signed({1'b0, norm_length}) - 8'sd30;
                row <= pivot + 3'd1;
                column <= pivot + 3'd1;
                step <= S_ELIM_A;
              end
            end
          end
        end
        S_ELIM_A: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!fits_31) begin
              result <= 2'd2;
              step <= S_IDLE;
            end else begin
              if (column == 3'(K - 1)) begin
                row <= row + 3'd1;
                column <= row + 3'd1;
                if (row == 3'(K - 1)) begin
                  row <= pivot + 3'd1;
                  part <= 1'b0;
                  step <= S_ELIM_S;
                end
              end else begin
                column <= column + 3'd1;
              end
            end
          end
        end
        S_ELIM_S: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!fits_40) begin
              result <= 2'd3;
              step <= S_IDLE;
            end else begin
              part <= !part;
              if (part) begin
                row <= row + 3'd1;
                if (row == 3'(K - 1)) begin
                  pivot <= pivot + 3'd1;
                  step <= S_PIVOT;
                end
              end
            end
          end
        end

        // BACK SUBSTITUTION
        S_BACK: begin
          if (issue && term == 3'd0) begin
            divisor <= 48'(b_register);
          end
          if (phase == 2'd3) begin
            phase <= 2'd0;
            negative <= acc[75];
            divide_start <= 1'b1;
            after_divide <= S_BACK;
            step <= S_DIVIDE;
          end
        end

        // NEW COEFFICIENTS
        S_CONV: begin
          if (phase == 2'd0 && term == 3'd0) begin
            coef_addr <= {column[2:0], part};
          end
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!fits_40) begin
              result <= 2'd3;
              step <= S_IDLE;
            end else begin
              wait_count <= 3'd3;
              step <= S_COEF_WAIT;
            end
          end
        end
        S_COEF_WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            phase <= 2'd0;
            step <= S_NEW;
          end
        end
        S_NEW: begin
          if (phase == 2'd3) begin
            phase <= 2'd0;
            if (!fits_18) begin
              result <= 2'd3;
              step <= S_IDLE;
            end else begin
              part <= !part;
              step <= S_CONV;
              if (part) begin
                column <= column + 3'd1;
                if (column == 3'(K - 1)) begin
                  result <= 2'd1;
                  step <= S_IDLE;
                end
              end
            end
          end
        end

        default: begin
          step <= S_IDLE;
        end
      endcase

    end
  end

  assign idle = (step == S_IDLE);
  assign pair_ready = (step == S_PAIRS);
  assign new_coef = yd_read[17:0];

endmodule
