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

  // LAG SEARCH
  // Magnitude by four vectoring steps, floor(X / 64).
  function automatic int lag_magnitude(logic [31:0] sample);
    int x;
    int y;
    int next_x;
    int abs_i;
    int abs_q;
    abs_i = sext16(sample[15:0]);
    abs_q = sext16(sample[31:16]);
    if (abs_i < 0) abs_i = -abs_i;
    if (abs_q < 0) abs_q = -abs_q;
    x = abs_i > abs_q ? abs_i : abs_q;
    y = abs_i > abs_q ? abs_q : abs_i;
    for (int s = 1; s <= 4; s++) begin
      if (y >= 0) begin
        next_x = x + (y >>> s);
        y = y - (x >>> s);
      end else begin
        next_x = x - (y >>> s);
        y = y + (x >>> s);
      end
      x = next_x;
    end
    return x >>> 6;
  endfunction

  // One window of 32 used samples: reference magnitudes by lag -4 to +4 and the
  // feedback magnitudes. Returns 0 when the window fails its energy check.
  function automatic bit lag_window(int reference [32][9], int feedback [32], logic [31:0] min_energy,
                                    output int lag, output bit none);
    longint correlation [9];
    longint energy [9];
    logic [79:0] left;
    logic [79:0] right;
    int best;
    for (int k = 0; k < 9; k++) begin
      correlation[k] = 0;
      energy[k] = 0;
      for (int j = 0; j < 32; j++) begin
        correlation[k] += longint'(reference[j][k]) * longint'(feedback[j]);
        energy[k] += longint'(reference[j][k]) * longint'(reference[j][k]);
      end
    end
    lag = 0;
    none = 1'b1;
    for (int k = 0; k < 9; k++) begin
      if (energy[k] < longint'(min_energy) || energy[k] == 0) return 1'b0;
    end
    best = 0;
    for (int k = 1; k < 9; k++) begin
      left = 80'(correlation[k]) * 80'(correlation[k]) * 80'(energy[best]);
      right = 80'(correlation[best]) * 80'(correlation[best]) * 80'(energy[k]);
      if (left > right) best = k;
    end
    if (best != 0 && best != 8) begin
      lag = best - 4;
      none = 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
