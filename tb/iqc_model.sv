`timescale 1ns / 1fs

package iqc_model_pkg;

  // REGISTER MAP
  localparam int unsigned REG_ID           = 'h000;
  localparam int unsigned REG_IRQ_STATUS   = 'h004;
  localparam int unsigned REG_IRQ_ENABLE   = 'h008;
  localparam int unsigned REG_RESET_STATUS = 'h00C;
  localparam int unsigned REG_EST_CTRL     = 'h020;
  localparam int unsigned REG_EST_CMD      = 'h024;
  localparam int unsigned REG_EST_CFG      = 'h028;
  localparam int unsigned REG_EST_COND     = 'h02C;
  localparam int unsigned REG_EST_STATUS   = 'h030;

  localparam int unsigned CH_CTRL           = 'h000;
  localparam int unsigned CH_CMD            = 'h004;
  localparam int unsigned CH_STATUS         = 'h008;
  localparam int unsigned CH_LOOP_DELAY     = 'h010;
  localparam int unsigned CH_CAPTURE_CFG    = 'h014;
  localparam int unsigned CH_LAG_MIN_ENERGY = 'h018;
  localparam int unsigned CH_SWAP_INDEX     = 'h01C;
  localparam int unsigned CH_BIN_COUNT_LO   = 'h020;
  localparam int unsigned CH_BIN_COUNT_HI   = 'h024;
  localparam int unsigned CH_SNAP_INDEX     = 'h028;
  localparam int unsigned CH_SNAP_HEAD      = 'h02C;
  localparam int unsigned CH_SNAP_DATA      = 'h030;
  localparam int unsigned CH_SHADOW         = 'h040;
  localparam int unsigned CH_ACTIVE         = 'h080;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // EVENT BITS, CHAIN 1 AT +8
  localparam int EV_SWAP_DONE     = 0;
  localparam int EV_SWAP_REFUSED  = 1;
  localparam int EV_DROPPED_SW    = 2;
  localparam int EV_DROPPED_EST   = 3;
  localparam int EV_CAPTURE_ABORT = 4;
  localparam int EV_OVERFLOW      = 5;
  localparam int EV_EST_DONE      = 16;
  localparam int EV_EST_ERROR     = 17;
  localparam logic [31:0] IRQ_MASK = 32'h0003_3F3F;

  // ESTIMATOR AND CAPTURE CODES
  localparam int EST_IDLE      = 0;
  localparam int EST_UPDATED   = 1;
  localparam int EST_FEW_BINS  = 2;
  localparam int EST_SATURATED = 3;
  localparam int EST_ABORTED   = 4;
  localparam int EST_CANCELLED = 5;
  localparam int EST_REFUSED   = 6;
  localparam int EST_STOPPED   = 7;

  localparam int CAP_NONE      = 0;
  localparam int CAP_DONE      = 1;
  localparam int CAP_FB_RESET  = 2;
  localparam int CAP_CLEAR     = 3;
  localparam int CAP_OVERFLOW  = 4;
  localparam int CAP_FREEZE    = 5;
  localparam int CAP_REFUSED   = 6;

  localparam int MAX_ORDER = 4;

  function automatic int unsigned chain_reg(int chain, int unsigned offset);
    return 'h100 + 'h100 * chain + offset;
  endfunction

  // FIXED-POINT HELPERS
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int b = 12; b >= 0; b--) begin
      trial = root | (longint'(1) <<< b);
      if (trial * trial <= value) root = trial;
    end
    return int'(root);
  endfunction

  function automatic int sext18(logic [17:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sext16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // ENVELOPE AND POWERS
  typedef struct packed {
    logic [11:0] u1;
    logic [11:0] u2;
    logic [11:0] u3;
    logic [11:0] u4;
  } powers_t;

  function automatic powers_t powers(int i, int q);
    longint p;
    longint e;
    longint u2;
    powers_t w;
    p = longint'(i) * i + longint'(q) * q;
    if (p > (longint'(1) <<< 30) - 1) p = (longint'(1) <<< 30) - 1;
    e = isqrt(p >>> 6);
    u2 = p >>> 18;
    w.u1 = e[11:0];
    w.u2 = u2[11:0];
    w.u3 = 12'((u2 * e) >>> 12);
    w.u4 = 12'((u2 * u2) >>> 12);
    return w;
  endfunction

  function automatic int power_term(powers_t w, int k);
    case (k)
      1: return int'(w.u1);
      2: return int'(w.u2);
      3: return int'(w.u3);
      4: return int'(w.u4);
      default: return 4096;
    endcase
  endfunction

  // COEFFICIENT BANK, PART 0 REAL AND 1 IMAGINARY
  typedef struct packed {
    logic [MAX_ORDER:0][17:0] re;
    logic [MAX_ORDER:0][17:0] im;
  } bank_t;

  function automatic logic [17:0] bank_part(bank_t bank, int k, int part);
    return part == 0 ? bank.re[k] : bank.im[k];
  endfunction

  function automatic bank_t bank_set(bank_t bank, int k, int part, logic [17:0] value);
    bank_t result;
    result = bank;
    if (part == 0) result.re[k] = value;
    else result.im[k] = value;
    return result;
  endfunction

  function automatic void coefficient(bank_t bank, int order, powers_t w, output int cr, output int ci);
    longint sum_re;
    longint sum_im;
    sum_re = longint'(sext18(bank.re[0])) * 4096;
    sum_im = longint'(sext18(bank.im[0])) * 4096;
    for (int k = 1; k <= order; k++) begin
      sum_re += longint'(sext18(bank.re[k])) * power_term(w, k);
      sum_im += longint'(sext18(bank.im[k])) * power_term(w, k);
    end
    cr = int'(saturate((sum_re + 2048) >>> 12, 18));
    ci = int'(saturate((sum_im + 2048) >>> 12, 18));
  endfunction

  function automatic void correct(int i, int q, int cr, int ci, output int yi, output int yq);
    longint acc_i;
    longint acc_q;
    acc_i = longint'(cr) * i + longint'(ci) * q + 65536;
    acc_q = longint'(ci) * i - longint'(cr) * q + 65536;
    yi = int'(saturate(longint'(i) + (acc_i >>> 17), 16));
    yq = int'(saturate(longint'(q) + (acc_q >>> 17), 16));
  endfunction

  // One sample through the datapath, with a low valid taken as zero.
  function automatic void datapath(bank_t bank, int order, bit valid, int i, int q,
                                   output int level, output int yi, output int yq);
    powers_t w;
    int cr;
    int ci;
    if (!valid) begin
      i = 0;
      q = 0;
    end
    w = powers(i, q);
    coefficient(bank, order, w, cr, ci);
    correct(i, q, cr, ci, yi, yq);
    level = int'(w.u1);
  endfunction

  // BINNING AND LAG MAGNITUDE
  function automatic int bin_of(int i, int q);
    longint p;
    int b;
    p = longint'(i) * i + longint'(q) * q;
    b = 0;
    for (int k = 1; k <= 7; k++) begin
      if ((p >>> 24) >= k * k) b++;
    end
    return b;
  endfunction

  function automatic int magnitude(int i, int q);
    int greater;
    int lesser;
    int value;
    greater = i < 0 ? -i : i;
    lesser = q < 0 ? -q : q;
    if (lesser > greater) begin
      value = greater;
      greater = lesser;
      lesser = value;
    end
    value = greater - greater / 8 + lesser / 2;
    if (greater > value) value = greater;
    return value / 64;
  endfunction

  // BANK RULES OF ONE CHAIN AS SEEN FROM THE REGISTERS
  class iqc_bank_model;
    int order;
    bank_t shadow;
    bank_t active;
    bit src_effective;
    int written;

    function new(int order);
      this.order = order;
      core_reset(1'b0);
    endfunction

    function void core_reset(bit src);
      shadow = '0;
      active = '0;
      written = 0;
      src_effective = src;
    endfunction

    function bit complete();
      return written == (1 << (2 * (order + 1))) - 1;
    endfunction

    function void set_source(bit src);
      if (src != src_effective) begin
        src_effective = src;
        written = 0;
      end
    endfunction

    // Software write of part (k, part) with byte strobes; returns the events raised.
    function int software_write(int k, int part, logic [31:0] data, logic [3:0] strobe);
      logic [17:0] value;
      if (strobe == 4'b0000) return 0;
      if (src_effective) return 1 << EV_DROPPED_SW;
      value = bank_part(shadow, k, part);
      for (int b = 0; b < 3; b++) begin
        if (strobe[b]) begin
          for (int bit_index = 8 * b; bit_index < 8 * b + 8 && bit_index < 18; bit_index++) begin
            value[bit_index] = data[bit_index];
          end
        end
      end
      shadow = bank_set(shadow, k, part, value);
      written |= 1 << (2 * k + part);
      return 0;
    endfunction

    function int software_swap();
      if (src_effective) return 1 << EV_DROPPED_SW;
      if (!complete()) return 1 << EV_SWAP_REFUSED;
      active = shadow;
      written = 0;
      return 1 << EV_SWAP_DONE;
    endfunction
  endclass

  // ESTIMATOR FIT, BIT FOR BIT
  typedef logic signed [127:0] wide_t;

  function automatic int bit_length(wide_t value);
    wide_t magnitude;
    magnitude = value < 0 ? -value : value;
    for (int b = 126; b >= 0; b--) begin
      if (magnitude[b]) return b + 1;
    end
    return 0;
  endfunction

  // Arithmetic shift right, or left for a negative amount.
  function automatic wide_t shift_by(wide_t value, int amount);
    return amount >= 0 ? value >>> amount : value <<< (-amount);
  endfunction

  function automatic bit fits(wide_t value, int bits);
    return value >= -(wide_t'(1) <<< (bits - 1)) && value < (wide_t'(1) <<< (bits - 1));
  endfunction

  function automatic wide_t larger(wide_t first, wide_t second);
    if (first < 0) first = -first;
    if (second < 0) second = -second;
    return first > second ? first : second;
  endfunction

  // sign(n) * floor(|n| / d) for d > 0
  function automatic wide_t divide_toward_zero(wide_t numerator, wide_t divisor);
    wide_t quotient;
    quotient = (numerator < 0 ? -numerator : numerator) / divisor;
    return numerator < 0 ? -quotient : quotient;
  endfunction

  function automatic wide_t power_of(int base, int exponent);
    wide_t value;
    value = 1;
    for (int k = 0; k < exponent; k++) value = value * base;
    return value;
  endfunction

  function automatic int binomial(int n, int k);
    int value;
    value = 1;
    for (int p = 0; p < k; p++) value = value * (n - p) / (p + 1);
    return value;
  endfunction

  // Bin sums, image ratios, weights, fit and shadow values of one update, as
  // the estimator note defines them. Pairs are {z_q, z_i, x_q, x_i}.
  class iqc_fit_model;
    int order;
    logic [63:0] pairs [8][$];
    int min_pairs;
    int min_weight;
    int cond_frac;
    int mu_shift;
    bank_t active;

    int code;                                  // 1, 2 or 3
    logic [7:0] measured;
    bank_t shadow;
    wide_t ratio [8][2];
    wide_t weight [8];
    wide_t total_power [8];
    wide_t polynomial [MAX_ORDER + 1][2];      // P_k in units of 2^-28
    wide_t proposed [MAX_ORDER + 1][2];        // c'_k before the range check

    function new(int order);
      this.order = order;
    endfunction

    function void clear_pairs();
      for (int b = 0; b < 8; b++) pairs[b].delete();
    endfunction

    function void add_pair(int b, logic [31:0] x, logic [31:0] z);
      pairs[b].push_back({z, x});
    endfunction

    // Image ratio of one bin; returns 0 when the bin is excluded.
    function bit measure_bin(int b);
      wide_t sum [7];
      wide_t x_i, x_q, z_i, z_q;
      wide_t r11, r12_re, r12_im, p1_re, p1_im, p2_re, p2_im;
      wide_t a, b_re, b_im, q1_re, q1_im, q2_re, q2_im;
      wide_t n_re, n_im, v_re, v_im, big_n_re, big_n_im, big_d;
      int shift;
      if (pairs[b].size() == 0 || pairs[b].size() < min_pairs) return 1'b0;

      // sums
      foreach (sum[t]) sum[t] = 0;
      foreach (pairs[b][index]) begin
        x_i = wide_t'($signed(pairs[b][index][15:0]));
        x_q = wide_t'($signed(pairs[b][index][31:16]));
        z_i = wide_t'($signed(pairs[b][index][47:32]));
        z_q = wide_t'($signed(pairs[b][index][63:48]));
        sum[0] += x_i * x_i;
        sum[1] += x_q * x_q;
        sum[2] += x_i * x_q;
        sum[3] += x_i * z_i;
        sum[4] += x_q * z_q;
        sum[5] += x_i * z_q;
        sum[6] += x_q * z_i;
      end
      r11 = sum[0] + sum[1];
      r12_re = sum[0] - sum[1];
      r12_im = -2 * sum[2];
      p1_re = sum[3] + sum[4];
      p1_im = sum[5] - sum[6];
      p2_re = sum[3] - sum[4];
      p2_im = sum[5] + sum[6];
      total_power[b] = r11;

      // normalized correlations and cross terms
      if (r11 == 0) return 1'b0;
      shift = bit_length(r11) - 23;
      a = shift_by(r11, shift);
      b_re = shift_by(r12_re, shift);
      b_im = shift_by(r12_im, shift);
      if (p1_re == 0 && p1_im == 0 && p2_re == 0 && p2_im == 0) return 1'b0;
      shift = bit_length(larger(larger(p1_re, p1_im), larger(p2_re, p2_im))) - 23;
      q1_re = shift_by(p1_re, shift);
      q1_im = shift_by(p1_im, shift);
      q2_re = shift_by(p2_re, shift);
      q2_im = shift_by(p2_im, shift);

      // condition
      if (a * a - b_re * b_re - b_im * b_im <= 64 * (cond_frac == 0 ? 1 : cond_frac) * ((a * a) >>> 22)) return 1'b0;

      // numerator and divisor
      n_re = a * q2_re - (b_re * q1_re + b_im * q1_im);
      n_im = a * q2_im - (b_re * q1_im - b_im * q1_re);
      v_re = a * q1_re - (b_re * q2_re - b_im * q2_im);
      v_im = a * q1_im - (b_re * q2_im + b_im * q2_re);
      if (v_re == 0 && v_im == 0) return 1'b0;
      shift = bit_length(larger(larger(n_re, n_im), larger(v_re, v_im))) - 23;
      n_re = shift_by(n_re, shift);
      n_im = shift_by(n_im, shift);
      v_re = shift_by(v_re, shift);
      v_im = shift_by(v_im, shift);

      // division
      big_n_re = n_re * v_re + n_im * v_im;
      big_n_im = n_im * v_re - n_re * v_im;
      big_d = v_re * v_re + v_im * v_im;
      if (big_d == 0 || larger(big_n_re, 0) >= big_d || larger(big_n_im, 0) >= big_d) return 1'b0;
      ratio[b][0] = divide_toward_zero(big_n_re <<< 17, big_d);
      ratio[b][1] = divide_toward_zero(big_n_im <<< 17, big_d);
      return 1'b1;
    endfunction

    function void run();
      int k_count;
      int largest;
      int fit_shift;
      int shift;
      int measured_count;
      wide_t moment [2 * MAX_ORDER + 1];
      wide_t matrix [MAX_ORDER + 1][MAX_ORDER + 1];
      wide_t next [MAX_ORDER + 1][MAX_ORDER + 1];
      wide_t rhs [MAX_ORDER + 1][2];
      wide_t next_rhs [MAX_ORDER + 1][2];
      wide_t alpha [MAX_ORDER + 1][2];
      wide_t trail;
      wide_t numerator;
      wide_t scaled;
      wide_t value;
      k_count = order + 1;
      shadow = active;
      code = 1;

      // image ratios and weights
      largest = 0;
      for (int b = 0; b < 8; b++) begin
        ratio[b][0] = 0;
        ratio[b][1] = 0;
        total_power[b] = 0;
        measured[b] = measure_bin(b);
        if (measured[b] && bit_length(total_power[b]) > largest) largest = bit_length(total_power[b]);
      end
      measured_count = 0;
      for (int b = 0; b < 8; b++) begin
        if (measured[b]) weight[b] = shift_by(total_power[b], largest - 16);
        if (!measured[b] || weight[b] == 0) begin
          measured[b] = 1'b0;
          weight[b] = min_weight;
          ratio[b][0] = 0;
          ratio[b][1] = 0;
        end
        measured_count += measured[b];
      end
      if (measured_count < k_count) begin
        code = 2;
        return;
      end

      // normal equations in the centred variable
      for (int n = 0; n <= 2 * order; n++) begin
        moment[n] = 0;
        for (int b = 0; b < 8; b++) moment[n] += weight[b] * power_of(2 * b - 7, n) * power_of(8, 8 - n);
      end
      fit_shift = bit_length(moment[0]) - 30;
      for (int j = 0; j < k_count; j++) begin
        for (int k = 0; k < k_count; k++) matrix[j][k] = shift_by(moment[j + k], fit_shift);
        for (int part = 0; part < 2; part++) begin
          value = 0;
          for (int b = 0; b < 8; b++) value += weight[b] * ratio[b][part] * power_of(2 * b - 7, j) * power_of(8, 4 - j);
          rhs[j][part] = shift_by(value, fit_shift + 5);
          if (!fits(rhs[j][part], 40)) begin
            code = 3;
            return;
          end
        end
      end

      // elimination
      for (int j = 0; j < k_count; j++) begin
        if (matrix[j][j] <= 0) begin
          code = 2;
          return;
        end
        if (j == k_count - 1) break;
        for (int i = j + 1; i < k_count; i++) begin
          for (int k = i; k < k_count; k++) next[i][k] = matrix[j][j] * matrix[i][k] - matrix[j][i] * matrix[j][k];
          for (int part = 0; part < 2; part++) next_rhs[i][part] = matrix[j][j] * rhs[i][part] - matrix[j][i] * rhs[j][part];
        end
        trail = next[j + 1][j + 1];
        for (int i = j + 2; i < k_count; i++) if (next[i][i] > trail) trail = next[i][i];
        if (trail <= 0) begin
          code = 2;
          return;
        end
        shift = bit_length(trail) - 30;
        for (int i = j + 1; i < k_count; i++) begin
          for (int k = i; k < k_count; k++) begin
            matrix[i][k] = shift_by(next[i][k], shift);
            if (!fits(matrix[i][k], 31)) code = 2;
          end
        end
        if (code == 2) return;
        for (int i = j + 1; i < k_count; i++) begin
          for (int part = 0; part < 2; part++) begin
            rhs[i][part] = shift_by(next_rhs[i][part], shift);
            if (!fits(rhs[i][part], 40)) code = 3;
          end
        end
        if (code == 3) return;
      end

      // back substitution
      for (int j = k_count - 1; j >= 0; j--) begin
        for (int part = 0; part < 2; part++) begin
          numerator = rhs[j][part] <<< 28;
          for (int k = j + 1; k < k_count; k++) numerator -= matrix[j][k] * alpha[k][part];
          if (matrix[j][j] <= 0) begin
            code = 2;
            return;
          end
          alpha[j][part] = divide_toward_zero(numerator, matrix[j][j]);
          if (larger(alpha[j][part], 0) >= (wide_t'(1) <<< 39)) begin
            code = 3;
            return;
          end
        end
      end

      // powers of u and the shadow values
      for (int k = 0; k < k_count; k++) begin
        for (int part = 0; part < 2; part++) begin
          polynomial[k][part] = 0;
          for (int j = k; j < k_count; j++) begin
            polynomial[k][part] += ((j - k) % 2 == 1 ? -1 : 1) * binomial(j, k) * (1 << k) * alpha[j][part];
          end
          scaled = (wide_t'(sext18(bank_part(active, k, part))) <<< 11) - (polynomial[k][part] >>> mu_shift);
          proposed[k][part] = (scaled + 1024) >>> 11;
          if (!fits(proposed[k][part], 18)) code = 3;
          shadow = bank_set(shadow, k, part, 18'(proposed[k][part]));
        end
      end
      if (code == 3) shadow = active;
    endfunction
  endclass

  // AXI-SIDE REGISTERS
  function automatic logic [31:0] axi_write_mask(int unsigned offset);
    int unsigned local_offset;
    case (offset)
      REG_IRQ_ENABLE: return IRQ_MASK;
      REG_EST_CTRL:   return 32'h0000_0073;
      REG_EST_CFG:    return 32'hFFFF_0F3F;
      REG_EST_COND:   return 32'h0000_FFFF;
      default: ;
    endcase
    if (offset >= 'h100 && offset < 'h300) begin
      local_offset = offset & 'hFF;
      case (local_offset)
        CH_CTRL:           return 32'h0000_0003;
        CH_LOOP_DELAY:     return 32'h0000_01FF;
        CH_CAPTURE_CFG:    return 32'h00FF_1FFF;
        CH_LAG_MIN_ENERGY: return 32'hFFFF_FFFF;
        CH_SNAP_INDEX:     return 32'h0000_01FF;
        default: ;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] axi_reset_value(int unsigned offset);
    case (offset)
      REG_EST_CFG:  return 32'h0080_0408;
      REG_EST_COND: return 32'h0000_0100;
      default: ;
    endcase
    if (offset >= 'h100 && offset < 'h300 && (offset & 'hFF) == CH_CAPTURE_CFG) return 32'h0002_1000;
    return 32'h0;
  endfunction

  // Mapped addresses, and which of them live in the core domain.
  function automatic bit is_mapped(int unsigned address, int order);
    int unsigned offset;
    int unsigned local_offset;
    offset = address & 'hFFC;
    case (offset)
      REG_ID, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_RESET_STATUS, REG_EST_CTRL, REG_EST_CMD,
      REG_EST_CFG, REG_EST_COND, REG_EST_STATUS: return 1'b1;
      default: ;
    endcase
    if (offset < 'h100 || offset >= 'h300) return 1'b0;
    local_offset = offset & 'hFF;
    case (local_offset)
      CH_CTRL, CH_CMD, CH_STATUS, CH_LOOP_DELAY, CH_CAPTURE_CFG, CH_LAG_MIN_ENERGY, CH_SWAP_INDEX,
      CH_BIN_COUNT_LO, CH_BIN_COUNT_HI, CH_SNAP_INDEX, CH_SNAP_HEAD, CH_SNAP_DATA: return 1'b1;
      default: ;
    endcase
    if (local_offset >= CH_SHADOW && local_offset < CH_SHADOW + 8 * (order + 1)) return 1'b1;
    if (local_offset >= CH_ACTIVE && local_offset < CH_ACTIVE + 8 * (order + 1)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_core_register(int unsigned address);
    int unsigned local_offset;
    if ((address & 'hFFC) < 'h100 || (address & 'hFFC) >= 'h300) return 1'b0;
    local_offset = address & 'hFC;
    case (local_offset)
      CH_CTRL, CH_LOOP_DELAY, CH_CAPTURE_CFG, CH_LAG_MIN_ENERGY, CH_SNAP_INDEX: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

endpackage
