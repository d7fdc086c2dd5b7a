`timescale 1ns / 1fs

module iqc_tb;
  import iqc_model_pkg::*;

  localparam int ENV_LATENCY = 10;
  localparam int DAC_LATENCY = 21;
  localparam int HISTORY = 1 << 18;
  localparam int RESPONSE_LIMIT = 16;          // axi cycles from acceptance to response
  localparam int MAX_ERRORS_SHOWN = 30;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic fb_clk = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;
  logic fb_rst_n;
  real core_period;
  real fb_period;
  real fb_phase;
  longint core_cycle;                          // number of the last core rising edge
  longint axi_cycle;

  // DUT PORTS
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] dfe_i [2];
  logic [15:0] dfe_q [2];
  logic        dfe_valid [2];
  logic [15:0] dac_i [2];
  logic [15:0] dac_q [2];
  logic        dac_valid [2];
  logic [11:0] env_level [2];
  logic        env_valid [2];
  logic [63:0] fb_data [2];
  logic [1:0]  fb_valid [2];
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  // PORTS DRIVEN FROM THE STEPS CLASS
  // The simulator's scheduler does not see writes made inside class methods,
  // so logic fed by them would not be re-evaluated. The steps write the
  // variables above and raise drive_pins, and this process copies them.
  event        drive_pins;
  logic        port_core_rst_n = 1'b0;
  logic        port_axi_rst_n = 1'b0;
  logic        port_fb_rst_n = 1'b0;
  logic        port_test_mode = 1'b0;
  logic        port_scan_en = 1'b0;
  logic [15:0] port_scan_in = '0;
  logic [11:0] port_s_axi_awaddr = '0;
  logic        port_s_axi_awvalid = 1'b0;
  logic [31:0] port_s_axi_wdata = '0;
  logic [3:0]  port_s_axi_wstrb = '0;
  logic        port_s_axi_wvalid = 1'b0;
  logic        port_s_axi_bready = 1'b0;
  logic [11:0] port_s_axi_araddr = '0;
  logic        port_s_axi_arvalid = 1'b0;
  logic        port_s_axi_rready = 1'b0;

  always @(drive_pins) begin
    port_core_rst_n = core_rst_n;
    port_axi_rst_n = axi_rst_n;
    port_fb_rst_n = fb_rst_n;
    port_test_mode = test_mode;
    port_scan_en = scan_en;
    port_scan_in = scan_in;
    port_s_axi_awaddr = s_axi_awaddr;
    port_s_axi_awvalid = s_axi_awvalid;
    port_s_axi_wdata = s_axi_wdata;
    port_s_axi_wstrb = s_axi_wstrb;
    port_s_axi_wvalid = s_axi_wvalid;
    port_s_axi_bready = s_axi_bready;
    port_s_axi_araddr = s_axi_araddr;
    port_s_axi_arvalid = s_axi_arvalid;
    port_s_axi_rready = s_axi_rready;
  end

  iqc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .fb_clk        (fb_clk),
    .core_rst_n    (port_core_rst_n),
    .axi_rst_n     (port_axi_rst_n),
    .fb_rst_n      (port_fb_rst_n),
    .test_mode     (port_test_mode),
    .scan_en       (port_scan_en),
    .scan_in       (port_scan_in),
    .scan_out      (scan_out),
    .dfe0_i        (dfe_i[0]),
    .dfe0_q        (dfe_q[0]),
    .dfe0_valid    (dfe_valid[0]),
    .dfe1_i        (dfe_i[1]),
    .dfe1_q        (dfe_q[1]),
    .dfe1_valid    (dfe_valid[1]),
    .dac0_i        (dac_i[0]),
    .dac0_q        (dac_q[0]),
    .dac0_valid    (dac_valid[0]),
    .dac1_i        (dac_i[1]),
    .dac1_q        (dac_q[1]),
    .dac1_valid    (dac_valid[1]),
    .env0_level    (env_level[0]),
    .env0_valid    (env_valid[0]),
    .env1_level    (env_level[1]),
    .env1_valid    (env_valid[1]),
    .fb0_data      (fb_data[0]),
    .fb0_valid     (fb_valid[0]),
    .fb1_data      (fb_data[1]),
    .fb1_valid     (fb_valid[1]),
    .s_axi_awaddr  (port_s_axi_awaddr),
    .s_axi_awvalid (port_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (port_s_axi_wdata),
    .s_axi_wstrb   (port_s_axi_wstrb),
    .s_axi_wvalid  (port_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (port_s_axi_bready),
    .s_axi_araddr  (port_s_axi_araddr),
    .s_axi_arvalid (port_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (port_s_axi_rready),
    .irq           (irq)
  );

  // ERRORS
  int error_count;
  string test_name;
  bit verbose;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS_SHOWN) begin
      $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // CLOCK GENERATION
  // Edges are placed from absolute times so that axi_clk stays aligned with
  // every second core_clk edge and fb_clk keeps its 15/8 ratio exactly.
  initial begin
    longint half;
    real target;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    core_cycle = 0;
    axi_cycle = 0;
    core_period = 0.88889;
    void'($value$plusargs("period_ns=%f", core_period));
    half = 1;
    forever begin
      target = half * core_period / 2.0;
      #(target - $realtime);
      if (half % 2 == 0) begin
        core_cycle = core_cycle + 1;
        if (core_cycle % 2 == 0) axi_cycle = axi_cycle + 1;
        core_clk = 1'b1;
        axi_clk = core_cycle % 2 == 0;
      end else begin
        core_clk = 1'b0;
      end
      half++;
    end
  end

  initial begin
    real edge_time;
    fb_clk = 1'b0;
    #0.001;
    fb_period = core_period * 15.0 / 8.0;
    fb_phase = 0.05 + ($urandom % 1000) * fb_period / 1000.0;
    edge_time = fb_phase;
    forever begin
      #(edge_time - $realtime);
      fb_clk = !fb_clk;
      edge_time = edge_time + fb_period / 2.0;
    end
  end

  // RESET TRACKING
  // Each core reset pulse is kept by the numbers of the core edges after
  // which its pin fell and rose, so that an output can be judged from the
  // edges its sample passed through.
  longint core_fall [$];
  longint core_rise [$];
  longint check_from_cycle;                    // no output is judged before the first reset has acted

  localparam int RESET_FIRST_EDGE = 14;        // first core edge that clears the logic, counted from the fall
  localparam int RESET_LAST_EDGE = 5;          // last one, counted from the rise
  localparam int INDEX_ORIGIN_EDGE = 6;        // edge that takes sample n = 0, counted from the rise

  // A sample is lost when one of the edges on its way meets the core reset.
  // A pulse too short to pass the lead leaves an empty range. The search
  // runs from the newest pulse and stops at the first that ended before the
  // sample, because the reset tests give several hundred.
  function automatic bit core_path_reset(longint first, longint last);
    longint rise;
    for (int index = core_fall.size() - 1; index >= 0; index--) begin
      rise = index < core_rise.size() ? core_rise[index] : 64'h3FFF_FFFF_FFFF_FFFF;
      if (first > rise + RESET_LAST_EDGE) break;
      if (last >= core_fall[index] + RESET_FIRST_EDGE && core_fall[index] + RESET_FIRST_EDGE <= rise + RESET_LAST_EDGE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // FRONT-END SOURCES
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RANDOM = 1;            // uniform over the 16-bit square
  localparam int SOURCE_DISK = 2;              // uniform level within a range, random phase
  localparam int SOURCE_RAMP = 3;              // envelope ramps up and down, random phase

  int source_mode [2];
  int valid_percent [2];
  int level_low [2];
  int level_high [2];
  int ramp_period [2];
  longint ramp_origin [2];
  logic [32:0] sample_queue [2][$];            // {valid, q, i} before the generated ones

  logic [32:0] history [2][HISTORY];           // {valid, q, i} by capture edge

  function automatic logic [32:0] polar_sample(int level, real phase);
    real radius;
    int i;
    int q;
    radius = (level + 0.5) * 8.0;
    i = $rtoi(radius * $cos(phase));
    q = $rtoi(radius * $sin(phase));
    if (i > 32767) i = 32767;
    if (q > 32767) q = 32767;
    if (i < -32768) i = -32768;
    if (q < -32768) q = -32768;
    return {1'b1, 16'(q), 16'(i)};
  endfunction

  localparam int SOURCE_PATTERN = 4;           // a stored pattern, repeated
  localparam int SOURCE_TONE_MIX = 5;          // blocks of random levels and of a slow tone in one bin
  localparam int SOURCE_SAW = 6;               // sawtooth envelope with jitter, phase in random steps

  logic [32:0] pattern [2][$];
  longint quiet_from [2];                      // valid low in this range of edges
  longint quiet_to [2];
  longint burst_from [2];                      // a level of its own in this range
  longint burst_to [2];
  int burst_level [2];
  int skip_bin [2];
  real tone_phase [2];
  longint first_valid_in [2];
  logic [15:0] sample_grain [2];               // mask of the low bits cleared in both parts
  int saw_jitter [2];                          // levels added at random to each sawtooth sample
  real saw_phase [2];
  int unsigned ramp_seed;

  // The sawtooth draws from a hash of the seed and the edge, so that it does
  // not depend on the order of other random calls.
  function automatic int unsigned ramp_random(int chain, longint edge_number, int stream);
    logic [63:0] hash;
    hash = {32'(edge_number), ramp_seed} ^ (64'(stream) << 56) ^ (64'(chain) << 60);
    hash = (hash ^ (hash >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
    hash = (hash ^ (hash >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
    hash = hash ^ (hash >> 33);
    return hash[31:0];
  endfunction

  function automatic int draw_level(int chain);
    int level;
    do begin
      level = level_low[chain] + int'($urandom % (level_high[chain] - level_low[chain] + 1));
    end while (level / 512 == skip_bin[chain]);
    return level;
  endfunction

  function automatic logic [32:0] next_sample(int chain, longint edge_number);
    logic [32:0] sample;
    real phase;
    int level;
    int position;
    if (sample_queue[chain].size() > 0) return sample_queue[chain].pop_front();
    phase = ($urandom % 65536) * 6.283185307179586 / 65536.0;
    case (source_mode[chain])
      SOURCE_RANDOM: sample = {1'b1, 32'($urandom)};
      SOURCE_DISK: sample = polar_sample(draw_level(chain), phase);
      SOURCE_RAMP: begin
        position = int'((edge_number - ramp_origin[chain]) % ramp_period[chain]);
        if (position < ramp_period[chain] / 2) level = level_low[chain] + (level_high[chain] - level_low[chain]) * position / (ramp_period[chain] / 2);
        else level = level_high[chain] - (level_high[chain] - level_low[chain]) * (position - ramp_period[chain] / 2) / (ramp_period[chain] / 2);
        sample = polar_sample(level, phase);
      end
      SOURCE_PATTERN: begin
        position = pattern[chain].size();
        position = int'(edge_number % position);
        sample = pattern[chain][position];
      end
      SOURCE_SAW: begin
        position = int'((edge_number - ramp_origin[chain]) % ramp_period[chain]);
        level = level_low[chain] + (level_high[chain] - level_low[chain]) * position / ramp_period[chain]
                + int'(ramp_random(chain, edge_number, 0) % (saw_jitter[chain] + 1));
        saw_phase[chain] += 0.05 + 0.3 * real'(ramp_random(chain, edge_number, 1) % 1000) / 1000.0;
        sample = polar_sample(level, saw_phase[chain]);
      end
      SOURCE_TONE_MIX: begin
        if ((edge_number / 64) % 2 == 0) begin
          sample = polar_sample(draw_level(chain), phase);
        end else begin
          tone_phase[chain] += 0.001;
          sample = polar_sample(2800, tone_phase[chain]);
        end
      end
      default: sample = {1'b0, 32'($urandom)};
    endcase
    if (source_mode[chain] != SOURCE_IDLE && edge_number >= burst_from[chain] && edge_number < burst_to[chain]) begin
      sample = polar_sample(burst_level[chain], phase);
    end
    sample[15:0] &= ~sample_grain[chain];
    sample[31:16] &= ~sample_grain[chain];
    if (source_mode[chain] != SOURCE_IDLE && int'($urandom % 100) >= valid_percent[chain]) sample[32] = 1'b0;
    if (edge_number >= quiet_from[chain] && edge_number < quiet_to[chain]) sample[32] = 1'b0;
    if (sample[32] && first_valid_in[chain] < 0) first_valid_in[chain] = edge_number;
    return sample;
  endfunction

  // SCOREBOARD
  // The bank that corrects a sample is tracked from the outputs: after a
  // predicted swap every output must match the old or the new bank, and the
  // first one that matches only the new bank marks the switch.
  int order;
  bank_t sb_bank [2];
  bank_t sb_next [2];
  bit sb_pending [2];
  bank_t sb_later [2][$];                      // banks expected after sb_next, in order
  longint sb_last_old [2];                     // last capture edge that matched only the old bank
  longint sb_first_new [2];                    // first capture edge that matched only the new bank
  int sb_pending_valid [2];                    // valid samples seen while a swap is pending
  bit sb_hold [2];                             // outputs wait until the bank is known
  longint first_env_cycle [2];
  longint first_dac_cycle [2];
  logic [49:0] sb_queue [2][$];                // {cycle[16:0], valid, q, i} of held outputs
  longint sb_queue_cycle [2][$];
  longint checked_outputs;
  longint env_valid_count [2];
  longint dac_valid_count [2];

  function automatic logic [32:0] reference(int chain, longint edge_number);
    logic [32:0] sample;
    sample = history[chain][edge_number % HISTORY];
    if (!sample[32]) sample = '0;
    return sample;
  endfunction

  function automatic void expected_output(int chain, longint edge_number, bank_t bank,
                                          output int level, output logic [32:0] dac);
    logic [32:0] sample;
    int yi;
    int yq;
    sample = reference(chain, edge_number);
    datapath(bank, order, sample[32], sext16(sample[15:0]), sext16(sample[31:16]), level, yi, yq);
    dac = sample[32] ? {1'b1, 16'(yq), 16'(yi)} : 33'b0;
  endfunction

  function automatic void check_envelope(int chain, longint cycle, bit valid, logic [11:0] level);
    longint edge_number;
    bit in_reset;
    int expected_level;
    logic [32:0] dac;
    edge_number = cycle - (ENV_LATENCY - 1);
    if (edge_number < check_from_cycle) return;
    in_reset = core_path_reset(edge_number, cycle);
    expected_output(chain, edge_number, '0, expected_level, dac);
    if (in_reset || !dac[32]) begin
      if (valid !== 1'b0 || level !== 12'b0) begin
        fail($sformatf("chain %0d envelope: expected zero with valid low, seen valid %b level %0d",
                       chain, valid, level));
      end
      return;
    end
    if (valid !== 1'b1 || level !== 12'(expected_level)) begin
      fail($sformatf("chain %0d envelope of sample (%0d, %0d) at edge %0d: expected %0d, seen valid %b level %0d",
                     chain, sext16(reference(chain, edge_number) >> 0), sext16(reference(chain, edge_number) >> 16),
                     edge_number, expected_level, valid, level));
    end
  endfunction

  function automatic void check_dac(int chain, longint cycle, logic [32:0] seen);
    longint edge_number;
    bit in_reset;
    int level;
    logic [32:0] with_old;
    logic [32:0] with_new;
    bit old_match;
    bit new_match;
    edge_number = cycle - (DAC_LATENCY - 1);
    if (edge_number < check_from_cycle) return;
    checked_outputs++;
    in_reset = core_path_reset(edge_number, cycle);
    if (in_reset) begin
      sb_bank[chain] = '0;
      sb_pending[chain] = 1'b0;
      if (seen !== 33'b0) begin
        fail($sformatf("chain %0d DAC in core reset: expected zero, seen valid %b (%0d, %0d)",
                       chain, seen[32], sext16(seen[15:0]), sext16(seen[31:16])));
      end
      return;
    end
    expected_output(chain, edge_number, sb_bank[chain], level, with_old);
    old_match = seen === with_old;
    new_match = 1'b0;
    if (sb_pending[chain]) begin
      if (with_old[32]) sb_pending_valid[chain]++;
      expected_output(chain, edge_number, sb_next[chain], level, with_new);
      new_match = seen === with_new;
      if (old_match && !new_match) sb_last_old[chain] = edge_number;
      if (new_match && !old_match) begin
        sb_first_new[chain] = edge_number;
        sb_bank[chain] = sb_next[chain];
        sb_pending[chain] = 1'b0;
        if (sb_later[chain].size() > 0) begin
          sb_next[chain] = sb_later[chain].pop_front();
          sb_pending[chain] = 1'b1;
          sb_pending_valid[chain] = 0;
        end
      end
    end
    if (old_match || new_match) return;
    fail($sformatf("chain %0d DAC of sample (%0d, %0d) valid %b at edge %0d: expected (%0d, %0d) valid %b, seen (%0d, %0d) valid %b",
                   chain, sext16(reference(chain, edge_number) >> 0), sext16(reference(chain, edge_number) >> 16),
                   reference(chain, edge_number) >> 32 & 1, edge_number,
                   sext16(with_old[15:0]), sext16(with_old[31:16]), with_old[32],
                   sext16(seen[15:0]), sext16(seen[31:16]), seen[32]));
  endfunction

  function automatic void release_held(int chain);
    while (sb_queue[chain].size() > 0) begin
      check_dac(chain, sb_queue_cycle[chain].pop_front(), 33'(sb_queue[chain].pop_front()));
    end
  endfunction

  // OBSERVATION PATH MODEL
  // The transmitter adds an image h(e) conj(y) that follows the reference
  // level, and the observation receiver scales and rotates the result. Every
  // sample slot of the DAC gives one feedback sample, valid or not.
  bit observe [2];
  int observe_delay [2];
  real image_re [2][3];
  real image_im [2][3];
  real gain_re [2];
  real gain_im [2];
  bit fixed_slots [2];                         // the gap at the last slot of each 16
  logic [31:0] delay_line [2][$];
  logic [31:0] slot_queue [2][$];
  longint slot_count [2];
  int gap_slot [2];
  longint feedback_sent [2];
  bit flood [2];                               // every slot valid with random data
  int drop_samples [2];                        // feedback samples the observation path loses
  int noise_lsb [2];
  bit image_step [2];                          // image +0.3 below half scale and -0.3 above
  bit image_only [2];                          // z = g h conj(y), with no direct term
  bit beat_gaps [2];                           // the gap is one whole beat in every 32 slots
  logic [31:0] feedback_history [2][HISTORY];  // feedback sample of each reference edge

  function automatic logic [31:0] observe_sample(int chain, logic [32:0] sample, logic [32:0] seen);
    powers_t w;
    real u;
    real h_re;
    real h_im;
    real y_re;
    real y_im;
    real t_re;
    real t_im;
    int z_i;
    int z_q;
    w = powers(sext16(sample[15:0]), sext16(sample[31:16]));
    u = real'(w.u1) / 4096.0;
    h_re = image_re[chain][0] + u * (image_re[chain][1] + u * image_re[chain][2]);
    h_im = image_im[chain][0] + u * (image_im[chain][1] + u * image_im[chain][2]);
    if (image_step[chain]) begin
      h_re = u < 0.5 ? 0.3 : -0.3;
      h_im = 0.0;
    end
    y_re = real'(sext16(seen[15:0]));
    y_im = real'(sext16(seen[31:16]));
    t_re = h_re * y_re + h_im * y_im;
    t_im = h_im * y_re - h_re * y_im;
    if (!image_only[chain]) begin
      t_re += y_re;
      t_im += y_im;
    end
    z_i = $rtoi($floor(gain_re[chain] * t_re - gain_im[chain] * t_im + 0.5));
    z_q = $rtoi($floor(gain_re[chain] * t_im + gain_im[chain] * t_re + 0.5));
    if (noise_lsb[chain] > 0) begin
      z_i += int'($urandom % (2 * noise_lsb[chain] + 1)) - noise_lsb[chain];
      z_q += int'($urandom % (2 * noise_lsb[chain] + 1)) - noise_lsb[chain];
    end
    z_i = int'(saturate(z_i, 16));
    z_q = int'(saturate(z_q, 16));
    return {16'(z_q), 16'(z_i)};
  endfunction

  always @(negedge fb_clk) begin
    logic [63:0] data;
    logic [1:0] valid;
    for (int chain = 0; chain < 2; chain++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_count[chain] % 16 == 0) begin
          gap_slot[chain] = fixed_slots[chain] ? 15 : int'($urandom % 16);
        end
        data[32 * slot +: 32] = $urandom;
        valid[slot] = flood[chain];
        // A flood replaces the observed samples, so that none is left waiting when it ends.
        if (flood[chain] && slot_queue[chain].size() > 0) void'(slot_queue[chain].pop_front());
        if (!flood[chain] && (beat_gaps[chain] ? slot_count[chain] % 32 < 30 : slot_count[chain] % 16 != gap_slot[chain])
            && slot_queue[chain].size() > 0) begin
          data[32 * slot +: 32] = slot_queue[chain].pop_front();
          if (drop_samples[chain] > 0) begin
            drop_samples[chain]--;
          end else begin
            valid[slot] = 1'b1;
            feedback_sent[chain]++;
          end
        end
        slot_count[chain]++;
      end
      fb_data[chain] = data;
      fb_valid[chain] = valid;
    end
  end

  // PER-CYCLE MONITOR AND DRIVER
  always @(negedge core_clk) begin
    logic [32:0] seen;
    logic [32:0] sample;
    for (int chain = 0; chain < 2; chain++) begin
      check_envelope(chain, core_cycle, env_valid[chain], env_level[chain]);
      if (env_valid[chain] === 1'b1) env_valid_count[chain]++;
      if (env_valid[chain] === 1'b1 && first_env_cycle[chain] < 0 && core_cycle >= check_from_cycle) first_env_cycle[chain] = core_cycle + 1;
      if (dac_valid[chain] === 1'b1 && first_dac_cycle[chain] < 0 && core_cycle >= check_from_cycle) first_dac_cycle[chain] = core_cycle + 1;
      seen = {dac_valid[chain], dac_q[chain], dac_i[chain]};
      if (dac_valid[chain] === 1'b1) dac_valid_count[chain]++;
      if (sb_hold[chain]) begin
        sb_queue[chain].push_back(50'(seen));
        sb_queue_cycle[chain].push_back(core_cycle);
      end else begin
        check_dac(chain, core_cycle, seen);
      end
      if (observe[chain]) begin
        feedback_history[chain][(core_cycle - (DAC_LATENCY - 1)) % HISTORY] =
          observe_sample(chain, reference(chain, core_cycle - (DAC_LATENCY - 1)), seen);
        delay_line[chain].push_back(feedback_history[chain][(core_cycle - (DAC_LATENCY - 1)) % HISTORY]);
        while (delay_line[chain].size() > observe_delay[chain]) begin
          slot_queue[chain].push_back(delay_line[chain].pop_front());
        end
      end
      sample = next_sample(chain, core_cycle + 1);
      history[chain][(core_cycle + 1) % HISTORY] = sample;
      dfe_valid[chain] = sample[32];
      dfe_q[chain] = sample[31:16];
      dfe_i[chain] = sample[15:0];
    end
  end

  longint last_response_cycle;
  // AXI EDGES OF THE LAST ACCESSES
  // Edges are numbered by axi_cycle. An access is accepted at the edge where
  // its last handshake happens and normally starts at the next one.
  longint write_accepted;
  longint write_answered;                      // edge that raised BVALID
  bit     write_overlap;                       // a read was in progress at acceptance
  longint read_accepted;
  longint read_answered;
  bit     read_overlap;
  bit     write_busy;
  bit     read_busy;
  longint core_fall_axi [$];                   // edge 0 of each core reset pin change
  longint core_rise_axi [$];
  bit     core_rise_late [$];                  // rose in the second core cycle of its axi cycle
  // AXI PROTOCOL MONITOR
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  bit          axi_monitor_on;
  // REGISTER MODEL
  logic [31:0] axi_register [int unsigned];
  iqc_bank_model bank_model [2];
  logic [31:0] irq_must;                       // events that must be pending
  logic [31:0] irq_may;                        // events that may be pending
  bit complete_known [2];
  bit status_known [2];
  // REGISTER ACCESS
  // One writer and one reader serve every test, so that the access tasks
  // are compiled once rather than at each call.
  int unsigned write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_delays [3];
  bit          write_request;
  int unsigned read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          read_delay;
  bit          read_quiet;
  bit          read_request;
  // Origin of the reference index: capture edge of sample n = 0, or -1.
  longint index_origin;
  // Last AXI reset: edge 0 of its fall and rise, and a fall in the second core cycle of its axi cycle
  longint axi_fall_edge;
  longint axi_rise_edge;
  bit     axi_fall_late;
  int     write_landed [2][2];                 // writes taken or lost by an AXI reset, early or late fall
  int     load_cut [9];                        // estimator loads cut by an AXI reset, by parts loaded
  // ESTIMATOR AND CAPTURE HELPERS
  int est_updates;
  int est_code;
  // DAC pin to a drained FIFO sample, in samples. The value puts the true lag
  // at -2 to +2 with beat gaps, so that no capture aligns outside the search.
  localparam int FEEDBACK_PATH = 29;
  localparam logic [31:0] EST_EVENTS = (32'b1 << EV_EST_DONE) | (32'b1 << EV_EST_ERROR);
  localparam logic [5:0] UPDATE_EVENTS = 6'b011011;      // chain events that an update can raise
  logic [31:0] update_events;                  // may-bits that the running update added
  longint update_start;                        // core edge of its START response
  logic [7:0] measured_last;                   // MEASURED_BINS of the last update that reached the fit
  // TEST: WORKLOAD
  // Both chains at full rate while the estimator converges on the modelled
  // image of each chain in turn, twice, then the ring is read back.
  localparam real IMAGE_LIMIT = 0.0056;        // -45 dBc at every bin centre
  localparam int PRECISION = 32;               // units of 2^-17, exact feedback

  // BENCH STEPS
  // Tasks live in a class so that the simulator compiles each once instead
  // of inlining it at every call.
  class steps;

    // AXI MASTER
    // Inputs change at the core falling edge inside the high phase of axi_clk,
    // and the slave's outputs are read at the core falling edge just before
    // the next axi_clk rising edge, where they equal what that edge samples.
    static task automatic axi_drive_point();
      do @(negedge core_clk); while (axi_clk !== 1'b1);
    endtask

    static task automatic axi_sample_point();
      do @(negedge core_clk); while (axi_clk !== 1'b0);
    endtask

    static task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int ready_delay,
                                 output logic [1:0] response);
      bit address_done;
      bit data_done;
      bit response_done;
      int cycle;
      int waited;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      cycle = 0;
      waited = 0;
      response = 2'bxx;
      write_busy = 1'b0;
      write_accepted = 64'h3FFF_FFFF_FFFF_FFFF;
      while (!response_done) begin
        axi_drive_point();
        s_axi_awvalid = !address_done && cycle >= address_delay;
        s_axi_awaddr = s_axi_awvalid ? address : 12'($urandom);
        s_axi_wvalid = !data_done && cycle >= data_delay;
        s_axi_wdata = s_axi_wvalid ? data : $urandom;
        s_axi_wstrb = s_axi_wvalid ? strobe : 4'($urandom);
        s_axi_bready = address_done && data_done && waited >= ready_delay;
        -> drive_pins;
        axi_sample_point();
        if (s_axi_bvalid === 1'b1 && write_answered < write_accepted) write_answered = axi_cycle;
        if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
        if (address_done && data_done && !write_busy) begin
          write_busy = 1'b1;
          write_accepted = axi_cycle + 1;
          write_answered = -1;
          write_overlap = read_busy;
        end
        if (address_done && data_done) waited++;
        if (s_axi_bready && s_axi_bvalid === 1'b1) begin
          write_busy = 1'b0;
          response = s_axi_bresp;
          response_done = 1'b1;
          last_response_cycle = core_cycle + 1;
        end
        cycle++;
        if (waited > RESPONSE_LIMIT + ready_delay + 1 || cycle > 200) begin
          fail($sformatf("AXI write to 0x%03h: no response (address %b, data %b)", address, address_done, data_done));
          response_done = 1'b1;
          write_busy = 1'b0;
        end
      end
      @(posedge axi_clk);
      #0.01;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      -> drive_pins;
    endtask

    static task automatic axi_read_raw(input logic [11:0] address, input int ready_delay,
                                output logic [31:0] data, output logic [1:0] response);
      bit address_done;
      bit response_done;
      int cycle;
      int waited;
      address_done = 1'b0;
      response_done = 1'b0;
      cycle = 0;
      waited = 0;
      data = 'x;
      response = 2'bxx;
      read_busy = 1'b0;
      read_accepted = 64'h3FFF_FFFF_FFFF_FFFF;
      while (!response_done) begin
        axi_drive_point();
        s_axi_arvalid = !address_done;
        s_axi_araddr = s_axi_arvalid ? address : 12'($urandom);
        s_axi_rready = address_done && waited >= ready_delay;
        -> drive_pins;
        axi_sample_point();
        if (s_axi_rvalid === 1'b1 && read_answered < read_accepted) read_answered = axi_cycle;
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          address_done = 1'b1;
          read_busy = 1'b1;
          read_accepted = axi_cycle + 1;
          read_answered = -1;
          read_overlap = write_busy;
        end
        if (address_done) waited++;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
          read_busy = 1'b0;
          data = s_axi_rdata;
          response = s_axi_rresp;
          response_done = 1'b1;
          last_response_cycle = core_cycle + 1;
        end
        cycle++;
        if (waited > RESPONSE_LIMIT + ready_delay + 1 || cycle > 200) begin
          fail($sformatf("AXI read of 0x%03h: no response (address %b)", address, address_done));
          response_done = 1'b1;
          read_busy = 1'b0;
        end
      end
      @(posedge axi_clk);
      #0.01;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      -> drive_pins;
    endtask

    static function automatic void axi_registers_reset();
      int unsigned offsets [$];
      offsets = '{REG_IRQ_ENABLE, REG_EST_CTRL, REG_EST_CFG, REG_EST_COND};
      for (int chain = 0; chain < 2; chain++) begin
        offsets.push_back(chain_reg(chain, CH_CTRL));
        offsets.push_back(chain_reg(chain, CH_LOOP_DELAY));
        offsets.push_back(chain_reg(chain, CH_CAPTURE_CFG));
        offsets.push_back(chain_reg(chain, CH_LAG_MIN_ENERGY));
        offsets.push_back(chain_reg(chain, CH_SNAP_INDEX));
      end
      axi_register.delete();
      foreach (offsets[index]) axi_register[offsets[index]] = axi_reset_value(offsets[index]);
      irq_must = '0;
      irq_may = '0;
    endfunction

    static function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
      return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    static function automatic int chain_of(int unsigned address);
      return int'((address >> 8) - 1);
    endfunction

    // Model update for a write answered OKAY; returns the events it raises.
    static function automatic logic [31:0] model_write(int unsigned address, logic [31:0] data, logic [3:0] strobe);
      int unsigned offset;
      int unsigned local_offset;
      int chain;
      logic [31:0] mask;
      logic [31:0] events;
      offset = address & 'hFFC;
      mask = strobe_mask(strobe);
      events = '0;
      if (axi_register.exists(offset)) begin
        axi_register[offset] = (axi_register[offset] & ~(mask & axi_write_mask(offset))) | (data & mask & axi_write_mask(offset));
        if (offset >= 'h100 && (offset & 'hFF) == CH_CTRL) bank_model[chain_of(offset)].set_source(axi_register[offset][0]);
        return events;
      end
      if (offset == REG_IRQ_STATUS) begin
        irq_must &= ~(data & mask);
        return events;
      end
      if (offset < 'h100 || offset >= 'h300) return events;
      chain = chain_of(offset);
      local_offset = offset & 'hFF;
      if (local_offset == CH_CMD && strobe[0] && data[0]) begin
        events = bank_model[chain].software_swap() << (8 * chain);
      end
      if (local_offset >= CH_SHADOW && local_offset < CH_SHADOW + 8 * (order + 1)) begin
        events = bank_model[chain].software_write((local_offset - CH_SHADOW) / 8, (local_offset / 4) % 2, data, strobe) << (8 * chain);
      end
      return events;
    endfunction

    // Expected read value, with a mask of the bits that the model knows.
    static function automatic void model_read(int unsigned address, output logic [31:0] value, output logic [31:0] known);
      int unsigned offset;
      int unsigned local_offset;
      int chain;
      int k;
      offset = address & 'hFFC;
      value = '0;
      known = '1;
      if (!is_mapped(offset, order)) return;
      if (offset == REG_ID) begin
        value = {24'h495143, 4'd1, 4'(order)};
        return;
      end
      if (axi_register.exists(offset)) begin
        value = axi_register[offset];
        return;
      end
      case (offset)
        REG_EST_CMD: return;
        REG_IRQ_STATUS: begin
          value = irq_must;
          known = ~(irq_may & ~irq_must);
          return;
        end
        REG_RESET_STATUS, REG_EST_STATUS: begin
          known = '0;
          return;
        end
        default: ;
      endcase
      chain = chain_of(offset);
      local_offset = offset & 'hFF;
      if (local_offset == CH_CMD) return;
      if (local_offset == CH_STATUS) begin
        value[0] = bank_model[chain].complete();
        value[16] = bank_model[chain].src_effective;
        known = {15'b0, status_known[chain], 15'b0, status_known[chain] && complete_known[chain]};
        return;
      end
      if (local_offset >= CH_SHADOW && local_offset < CH_SHADOW + 8 * (order + 1)) begin
        k = (local_offset - CH_SHADOW) / 8;
        value = 32'(sext18(bank_part(bank_model[chain].shadow, k, (local_offset / 4) % 2)));
        return;
      end
      if (local_offset >= CH_ACTIVE && local_offset < CH_ACTIVE + 8 * (order + 1)) begin
        k = (local_offset - CH_ACTIVE) / 8;
        value = 32'(sext18(bank_part(bank_model[chain].active, k, (local_offset / 4) % 2)));
        return;
      end
      known = '0;
    endfunction

    // Expected response: 0 OKAY, 1 SLVERR, 2 either.
    static function automatic int expected_response(int unsigned address, bit write);
      longint accepted;
      longint answered;
      longint last_start;
      int refused;
      int seen;
      if (!is_mapped(address, order)) return 1;
      if (!is_core_register(address)) return 0;
      accepted = write ? write_accepted : read_accepted;
      answered = write ? write_answered : read_answered;

      // An access that meets the other one may start later, up to its end.
      last_start = (write ? write_overlap : read_overlap) ? accepted + 8 : accepted + 1;
      refused = -1;
      for (longint start = accepted + 1; start <= last_start; start++) begin
        seen = core_access_refused(start, !write && (address & 'hFC) == CH_SNAP_DATA);
        if (refused < 0) refused = seen;
        else if (refused != seen) refused = 2;
      end
      if (last_start == accepted + 1 && refused != 2) begin
        check_answer_edge(address, write, accepted + 1, answered, refused == 1);
      end
      return refused;
    endfunction

    // A C access is judged at its start edge and the three after it, and a
    // SNAP_DATA read at the four after it. The pending level is seen from
    // edge 4 after core_rst_n falls until edge 6 after it rises, or 7 when
    // it rises in the second core cycle of an axi cycle (edge 0 is the last
    // axi edge before the pin changes).
    static function automatic int core_access_refused(longint start, bit snapshot);
      longint pending_from;
      longint pending_to;
      for (int index = 0; index < core_fall_axi.size(); index++) begin
        pending_from = core_fall_axi[index] + 4;
        pending_to = index < core_rise_axi.size() ? core_rise_axi[index] + (core_rise_late[index] ? 6 : 5)
                                                   : 64'h3FFF_FFFF_FFFF_FFFF;
        if (start + (snapshot ? 4 : 3) >= pending_from && start <= pending_to) return 1;
      end
      return 0;
    endfunction

    static function automatic bit core_pending_at(longint edge_number);
      for (int index = 0; index < core_fall_axi.size(); index++) begin
        if (edge_number >= core_fall_axi[index] + 4 && (index >= core_rise_axi.size()
            || edge_number <= core_rise_axi[index] + (core_rise_late[index] ? 6 : 5))) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Response edges of a C access: a write answers 6 edges after its start,
    // a SNAP_DATA read 5 and any other read 4. A refused access answers 1
    // edge after its start when the pending level is already set there, a
    // refused SNAP_DATA read 1 edge after the first edge that sees it, and
    // any other 4 edges after its start.
    static function automatic void check_answer_edge(int unsigned address, bit write, longint start, longint answered,
                                                     bit refused);
      longint expected;
      bit snapshot;
      snapshot = !write && (address & 'hFC) == CH_SNAP_DATA;
      if (refused && snapshot) begin
        expected = start;
        while (!core_pending_at(expected) && expected < start + 4) expected++;
        expected++;
      end
      else if (refused) expected = core_pending_at(start) ? start + 1 : start + 4;
      else expected = write ? start + 6 : snapshot ? start + 5 : start + 4;
      if (answered != expected) begin
        fail($sformatf("%s of C register 0x%03h started at axi edge %0d: answered at edge %0d, expected %0d",
                       write ? "write" : "read", address, start, answered, expected));
      end
    endfunction

    static task automatic reg_write(input int unsigned address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
      wait (!write_request);
      write_address = address;
      write_data = data;
      write_strobe = strobe;
      write_delays[0] = address_delay;
      write_delays[1] = data_delay;
      write_delays[2] = ready_delay;
      write_request = 1'b1;
      wait (!write_request);
    endtask

    static task automatic reg_read_response(input int unsigned address, output logic [31:0] data, output logic [1:0] response,
                                     input int ready_delay = 0);
      wait (!read_request);
      read_address = address;
      read_delay = ready_delay;
      read_quiet = 1'b0;
      read_request = 1'b1;
      wait (!read_request);
      data = read_data;
      response = read_response;
    endtask

    static task automatic reg_read(input int unsigned address, output logic [31:0] data, input int ready_delay = 0);
      logic [1:0] response;
      reg_read_response(address, data, response, ready_delay);
    endtask

    static task automatic reg_read_quiet(input int unsigned address, output logic [31:0] data, output logic [1:0] response);
      wait (!read_request);
      read_address = address;
      read_delay = 0;
      read_quiet = 1'b1;
      read_request = 1'b1;
      wait (!read_request);
      data = read_data;
      response = read_response;
    endtask

    static task automatic serve_write(input int unsigned address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay, input int ready_delay);
      logic [1:0] response;
      int expected;
      logic [31:0] events;
      bit predicted_swap [2];
      for (int chain = 0; chain < 2; chain++) predicted_swap[chain] = 1'b0;
      // A swap is put to the scoreboard before the write is sent, because the
      // new bank can reach the DAC pins before the response.
      if ((address & 'hFFC) >= 'h100 && (address & 'hFFC) < 'h300 && (address & 'hFC) == CH_CMD && strobe[0] && data[0]
          && !bank_model[chain_of(address)].src_effective && bank_model[chain_of(address)].complete()
          && bank_model[chain_of(address)].shadow !== bank_model[chain_of(address)].active) begin
        predicted_swap[chain_of(address)] = 1'b1;
        sb_next[chain_of(address)] = bank_model[chain_of(address)].shadow;
        sb_pending[chain_of(address)] = 1'b1;
        sb_pending_valid[chain_of(address)] = 0;
        sb_last_old[chain_of(address)] = -1;
        sb_first_new[chain_of(address)] = -1;
      end
      axi_write_raw(12'(address), data, strobe, address_delay, data_delay, ready_delay, response);
      if (verbose) note($sformatf("write 0x%03h = 0x%08h strobe %b: %b at edge %0d", address, data, strobe, response, last_response_cycle));
      expected = expected_response(address, 1'b1);
      for (int chain = 0; chain < 2; chain++) begin
        if (predicted_swap[chain] && response === RESP_SLVERR && sb_first_new[chain] >= 0) begin
          fail($sformatf("chain %0d: swap answered SLVERR, but the DAC switched banks at edge %0d", chain, sb_first_new[chain]));
        end
      end
      if (expected == 0 && response !== RESP_OKAY || expected == 1 && response !== RESP_SLVERR) begin
        fail($sformatf("write 0x%08h to 0x%03h strobe %b: response %b, expected %s", data, address, strobe, response,
                       expected == 0 ? "OKAY" : "SLVERR"));
      end
      if (response === RESP_OKAY) begin
        events = model_write(address, data, strobe);
        irq_must |= events;
      end else begin
        for (int chain = 0; chain < 2; chain++) begin
          if (predicted_swap[chain] && sb_pending[chain]) sb_pending[chain] = 1'b0;
        end
      end
    endtask

    static task automatic serve_read(input int unsigned address, output logic [31:0] data, output logic [1:0] response,
                              input int ready_delay);
      int expected;
      logic [31:0] value;
      logic [31:0] known;
      axi_read_raw(12'(address), ready_delay, data, response);
      if (verbose) note($sformatf("read 0x%03h: 0x%08h %b", address, data, response));
      expected = expected_response(address, 1'b0);
      if (expected == 0 && response !== RESP_OKAY || expected == 1 && response !== RESP_SLVERR) begin
        fail($sformatf("read of 0x%03h: response %b, expected %s", address, response, expected == 0 ? "OKAY" : "SLVERR"));
      end
      if (response === RESP_OKAY) begin
        model_read(address, value, known);
        if (((data ^ value) & known) !== 32'b0) begin
          fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h in bits 0x%08h", address, data, value, known));
        end
      end
    endtask

    // COEFFICIENTS
    static function automatic bank_t random_bank(int style);
      bank_t bank;
      int magnitude_bits;
      bank = '0;
      for (int k = 0; k <= order; k++) begin
        for (int part = 0; part < 2; part++) begin
          case (style)
            0: bank = bank_set(bank, k, part, 18'($urandom));                                   // full range
            1: bank = bank_set(bank, k, part, 18'(int'($urandom % 16384) - 8192));             // within 0.0625
            2: bank = bank_set(bank, k, part, ($urandom % 2) ? 18'h1FFFF : 18'h20000);           // saturating
            default: begin
              magnitude_bits = 1 + int'($urandom % 17);
              bank = bank_set(bank, k, part, 18'(int'($urandom % (1 << magnitude_bits)) - (1 << (magnitude_bits - 1))));
            end
          endcase
        end
      end
      return bank;
    endfunction

    static task automatic load_shadow(int chain, bank_t bank);
      for (int k = 0; k <= order; k++) begin
        reg_write(chain_reg(chain, CH_SHADOW + 8 * k), 32'(sext18(bank.re[k])));
        reg_write(chain_reg(chain, CH_SHADOW + 8 * k + 4), 32'(sext18(bank.im[k])));
      end
    endtask

    // Checks SWAP_INDEX against the switch that the scoreboard saw.
    static task automatic check_swap_index(int chain);
      logic [31:0] index;
      longint edge_number;
      repeat (2 * DAC_LATENCY + 4) @(negedge core_clk);
      reg_read(chain_reg(chain, CH_SWAP_INDEX), index);
      if (sb_pending[chain]) begin
        if (sb_pending_valid[chain] > 8) fail($sformatf("chain %0d: swap answered but the DAC never showed the new bank", chain));
        return;
      end
      if (sb_first_new[chain] < 0) return;
      if (index_origin < 0) begin
        index_origin = sb_first_new[chain] - longint'(index);
        if (sb_last_old[chain] + 1 != sb_first_new[chain]) index_origin = -1;
        else if (core_rise.size() > 0 && index_origin != core_rise[core_rise.size() - 1] + INDEX_ORIGIN_EDGE) begin
          fail($sformatf("chain %0d: SWAP_INDEX %0d puts n = 0 at core edge %0d, expected edge %0d after the rise at %0d",
                         chain, index, index_origin, core_rise[core_rise.size() - 1] + INDEX_ORIGIN_EDGE,
                         core_rise[core_rise.size() - 1]));
        end
        return;
      end
      edge_number = index_origin + longint'(index);
      if (edge_number <= sb_last_old[chain] || edge_number > sb_first_new[chain]) begin
        fail($sformatf("chain %0d: SWAP_INDEX %0d is core edge %0d, but the DAC switched banks between edges %0d and %0d",
                       chain, index, edge_number, sb_last_old[chain], sb_first_new[chain]));
      end
    endtask

    // RESET PHASES
    // Phases are drawn from +seed=N, or from a seed drawn here, and the seed
    // is printed so that a failing draw can be run again.
    static function automatic void seed_resets();
      int unsigned seed;
      if (!$value$plusargs("seed=%d", seed)) seed = $urandom;
      note($sformatf("reset phases from +seed=%0d", seed));
      void'($urandom(seed));
    endfunction

    // A point of a core cycle, away from both of its edges
    static function automatic real random_fraction();
      return 0.05 + 0.9 * (real'($urandom % 1000) + 0.5) / 1000.0;
    endfunction

    // A point of the axi_clk cycle in core periods
    static function automatic real random_phase();
      return real'($urandom % 2) + random_fraction();
    endfunction

    static task automatic wait_phase(real phase);
      @(posedge axi_clk);
      #(phase * core_period);
    endtask

    // Time from a pin change at phase to one at rise_phase (random if
    // negative), both counted from an axi_clk rising edge, at least the
    // given number of core periods later
    static function automatic real pulse_time(int cycles, real phase, real rise_phase);
      real length;
      if (rise_phase < 0.0) rise_phase = random_phase();
      length = rise_phase - phase;
      while (length < real'(cycles)) length += 2.0;
      return length * core_period;
    endfunction

    // RESETS
    // Without a phase a pin changes at a core falling edge. With one, it
    // falls that many core periods after the next axi_clk rising edge and
    // rises at least the given length later.
    static task automatic core_reset_pulse(int cycles, real phase = -1.0, real rise_phase = -1.0);
      if (phase < 0.0) @(negedge core_clk);
      else wait_phase(phase);
      core_rst_n = 1'b0;
      -> drive_pins;
      core_fall.push_back(core_cycle);
      core_fall_axi.push_back(axi_cycle);
      if (verbose) note("core_rst_n falls");
      if (phase < 0.0) repeat (cycles) @(negedge core_clk);
      else #(pulse_time(cycles, phase, rise_phase));
      core_rst_n = 1'b1;
      -> drive_pins;
      core_rise.push_back(core_cycle);
      core_rise_axi.push_back(axi_cycle);
      core_rise_late.push_back(axi_clk === 1'b0);
      if (verbose) note("core_rst_n rises");
      index_origin = -1;
      for (int chain = 0; chain < 2; chain++) begin
        bank_model[chain].core_reset(axi_register[chain_reg(chain, CH_CTRL)][0]);
      end
    endtask

    // Bench state, then every reset from the start.
    static task automatic start_bench();
      order = 3;
      error_count = 0;
      checked_outputs = 0;
      index_origin = -1;
      check_from_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
      core_fall.delete();
      core_rise.delete();
      core_fall_axi.delete();
      core_rise_axi.delete();
      core_rise_late.delete();
      write_busy = 1'b0;
      read_busy = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      fb_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_awaddr = '0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_araddr = '0;
      -> drive_pins;
      axi_monitor_on = 1'b0;
      write_request = 1'b0;
      read_request = 1'b0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      last_bready = 1'b0;
      last_rready = 1'b0;
      last_bresp = '0;
      last_rresp = '0;
      last_rdata = '0;
      for (int chain = 0; chain < 2; chain++) begin
        source_mode[chain] = SOURCE_IDLE;
        valid_percent[chain] = 100;
        level_low[chain] = 0;
        level_high[chain] = 4095;
        ramp_period[chain] = 512;
        ramp_origin[chain] = 0;
        sample_queue[chain].delete();
        pattern[chain].delete();
        quiet_from[chain] = -1;
        quiet_to[chain] = -1;
        burst_from[chain] = -1;
        burst_to[chain] = -1;
        burst_level[chain] = 0;
        skip_bin[chain] = -1;
        tone_phase[chain] = 0.0;
        first_valid_in[chain] = -1;
        image_step[chain] = 1'b0;
        image_only[chain] = 1'b0;
        beat_gaps[chain] = 1'b0;
        sample_grain[chain] = '0;
        saw_jitter[chain] = 0;
        saw_phase[chain] = 0.0;
        sb_later[chain].delete();
        sb_bank[chain] = '0;
        sb_next[chain] = '0;
        sb_pending[chain] = 1'b0;
        sb_hold[chain] = 1'b0;
        sb_last_old[chain] = -1;
        sb_first_new[chain] = -1;
        sb_queue[chain].delete();
        sb_queue_cycle[chain].delete();
        env_valid_count[chain] = 0;
        dac_valid_count[chain] = 0;
        observe[chain] = 1'b0;
        observe_delay[chain] = 0;
        fixed_slots[chain] = 1'b0;
        delay_line[chain].delete();
        slot_queue[chain].delete();
        slot_count[chain] = 0;
        gap_slot[chain] = 0;
        feedback_sent[chain] = 0;
        flood[chain] = 1'b0;
        drop_samples[chain] = 0;
        noise_lsb[chain] = 0;
        complete_known[chain] = 1'b1;
        first_env_cycle[chain] = -1;
        first_dac_cycle[chain] = -1;
        gain_re[chain] = 1.0;
        gain_im[chain] = 0.0;
        for (int k = 0; k < 3; k++) begin
          image_re[chain][k] = 0.0;
          image_im[chain][k] = 0.0;
        end
        dfe_valid[chain] = 1'b0;
        dfe_i[chain] = '0;
        dfe_q[chain] = '0;
        fb_valid[chain] = '0;
        fb_data[chain] = '0;
      end
      axi_registers_reset();
      for (int chain = 0; chain < 2; chain++) begin
        bank_model[chain] = new(order);
        status_known[chain] = 1'b1;
      end
      est_updates = 0;
      est_code = 0;
      measured_last = '0;

      // all resets from time zero
      core_fall.push_back(-20);
      core_fall_axi.push_back(-10);
      repeat (24) @(negedge core_clk);
      check_from_cycle = core_cycle;
      axi_rst_n = 1'b1;
      fb_rst_n = 1'b1;
      core_rst_n = 1'b1;
      -> drive_pins;
      core_rise.push_back(core_cycle);
      core_rise_axi.push_back(axi_cycle);
      core_rise_late.push_back(axi_clk === 1'b0);
      if (verbose) note("core_rst_n rises");
      repeat (16) @(negedge core_clk);
      axi_monitor_on = 1'b1;
      read_order();
    endtask

    static task automatic read_order();
      logic [31:0] id;
      logic [1:0] response;
      reg_read_quiet(REG_ID, id, response);
      if (response !== RESP_OKAY || id[31:4] !== 28'h4951431) begin
        fail($sformatf("ID reads 0x%08h with response %b", id, response));
      end else if (id[3:0] < 2 || id[3:0] > 4) begin
        fail($sformatf("ID gives POLY_ORDER %0d", id[3:0]));
      end else begin
        order = int'(id[3:0]);
      end
      for (int chain = 0; chain < 2; chain++) bank_model[chain] = new(order);
    endtask

    static task automatic finish_bench();
      repeat (DAC_LATENCY + 8) @(negedge core_clk);
      for (int chain = 0; chain < 2; chain++) begin
        if (sb_hold[chain]) begin
          sb_hold[chain] = 1'b0;
          release_held(chain);
        end
      end
      note($sformatf("%0d DAC outputs checked", checked_outputs));
      if (checked_outputs == 0) fail("no output was checked");
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", error_count);
      $finish;
    endtask

    // TEST: CORNERS
    // Directed full-scale samples and random ones against random, small and
    // saturating banks on both chains.
    static task automatic test_corners();
      int corner_i [$];
      int corner_q [$];
      bank_t bank;
      corner_i = '{32767, -32768, 30000, 23170, 0, -32768, 32767, -32767, 0, 23170, -23170, 1, -1, 0};
      corner_q = '{0, -32768, 30000, 23170, 32767, 32767, -32768, -32767, -32768, -23170, 23170, 0, -1, 0};
      for (int round = 0; round < 8; round++) begin
        for (int chain = 0; chain < 2; chain++) begin
          bank = random_bank(round % 4);
          if (round == 6) begin
            bank = '0;
            for (int k = 0; k <= order; k++) begin
              bank.re[k] = 18'h1FFFF;
              bank.im[k] = 18'h20000;
            end
          end
          load_shadow(chain, bank);
          reg_write(chain_reg(chain, CH_CMD), 32'h1);
          check_swap_index(chain);
        end
        for (int chain = 0; chain < 2; chain++) begin
          for (int index = 0; index < corner_i.size(); index++) begin
            sample_queue[chain].push_back({1'b1, 16'(corner_q[index]), 16'(corner_i[index])});
            sample_queue[chain].push_back({1'b1, 16'(corner_i[index]), 16'(corner_q[index])});
            sample_queue[chain].push_back({1'b0, 16'(corner_q[index]), 16'(corner_i[index])});
          end
          source_mode[chain] = SOURCE_RANDOM;
          valid_percent[chain] = 90;
        end
        repeat (300) @(negedge core_clk);
        for (int chain = 0; chain < 2; chain++) source_mode[chain] = SOURCE_DISK;
        repeat (200) @(negedge core_clk);
      end
    endtask

    static function automatic logic [31:0] chain_events(int chain, logic [5:0] bits);
      return 32'(bits) << (8 * chain);
    endfunction

    static function automatic void image_model(int chain);
      observe[chain] = 1'b1;
      if (chain == 0) begin
        image_re[0] = '{0.030, -0.020, 0.015};
        image_im[0] = '{-0.020, 0.025, 0.010};
        gain_re[0] = 0.5266;
        gain_im[0] = 0.2877;
      end else begin
        image_re[1] = '{-0.025, 0.020, -0.010};
        image_im[1] = '{0.015, 0.010, 0.020};
        gain_re[1] = 0.7;
        gain_im[1] = -0.2;
      end
    endfunction

    // The bank that cancels the modelled image, c = -h, on the coefficient grid.
    static function automatic bank_t cancelling_bank(int chain);
      bank_t bank;
      bank = '0;
      for (int k = 0; k < 3 && k <= order; k++) begin
        bank.re[k] = 18'($rtoi($floor(-image_re[chain][k] * 131072.0 + 0.5)));
        bank.im[k] = 18'($rtoi($floor(-image_im[chain][k] * 131072.0 + 0.5)));
      end
      return bank;
    endfunction

    // Residual image ratio |d| = |(c + h) / (1 + h conj c)| at a level.
    static function automatic real residual_image(int chain, bank_t bank, int level);
      powers_t w;
      int cr;
      int ci;
      real u;
      real c_re;
      real c_im;
      real h_re;
      real h_im;
      real n_re;
      real n_im;
      real d_re;
      real d_im;
      w = powers(level * 8 + 4, 0);
      coefficient(bank, order, w, cr, ci);
      c_re = cr / 131072.0;
      c_im = ci / 131072.0;
      u = real'(w.u1) / 4096.0;
      h_re = image_re[chain][0] + u * (image_re[chain][1] + u * image_re[chain][2]);
      h_im = image_im[chain][0] + u * (image_im[chain][1] + u * image_im[chain][2]);
      n_re = c_re + h_re;
      n_im = c_im + h_im;
      d_re = 1.0 + h_re * c_re + h_im * c_im;
      d_im = h_im * c_re - h_re * c_im;
      return $sqrt((n_re * n_re + n_im * n_im) / (d_re * d_re + d_im * d_im));
    endfunction

    static function automatic real worst_image(int chain, bank_t bank, int bin_mask);
      real worst;
      real value;
      worst = 0.0;
      for (int b = 0; b < 8; b++) begin
        if (bin_mask[b]) begin
          value = residual_image(chain, bank, 512 * b + 256);
          if (value > worst) worst = value;
        end
      end
      return worst;
    endfunction

    static function automatic real decibels(real ratio);
      return ratio > 0.0 ? 20.0 * $log10(ratio) : -200.0;
    endfunction

    static task automatic observe_chain(int chain, int delay);
      image_model(chain);
      observe_delay[chain] = delay - FEEDBACK_PATH;
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'(delay));
    endtask

    static task automatic capture_config(int chain, int length, int spacing, logic [31:0] energy);
      reg_write(chain_reg(chain, CH_CAPTURE_CFG), 32'(length) | 32'(spacing) << 16);
      reg_write(chain_reg(chain, CH_LAG_MIN_ENERGY), energy);
    endtask

    static task automatic estimator_config(int min_pairs, int max_captures, int min_weight, int cond_frac = 'h100);
      reg_write(REG_EST_CFG, 32'(min_pairs) | 32'(max_captures) << 8 | 32'(min_weight) << 16);
      reg_write(REG_EST_COND, 32'(cond_frac));
    endtask

    static task automatic set_source(int chain, bit source);
      logic [31:0] control;
      control = axi_register[chain_reg(chain, CH_CTRL)];
      control[0] = source;
      reg_write(chain_reg(chain, CH_CTRL), control);
    endtask

    static task automatic read_bank(int chain, int unsigned base, output bank_t bank);
      logic [31:0] value;
      logic [1:0] response;
      bank = '0;
      for (int k = 0; k <= order; k++) begin
        for (int part = 0; part < 2; part++) begin
          reg_read_quiet(chain_reg(chain, base + 8 * k + 4 * part), value, response);
          if (response !== RESP_OKAY) fail($sformatf("chain %0d: coefficient read at 0x%03h answered %b", chain, base + 8 * k + 4 * part, response));
          if (value[31:17] !== {15{value[17]}}) fail($sformatf("chain %0d: coefficient 0x%08h not sign-extended", chain, value));
          bank = bank_set(bank, k, part, value[17:0]);
        end
      end
    endtask

    static task automatic start_update(int chain, int mu_shift, bit automatic_mode = 1'b0, bit ring_wait = 1'b1);
      logic [31:0] status;
      int tries;
      // A capture is refused until the ring holds 512 samples.
      tries = 0;
      while (ring_wait && tries < 100) begin
        read_status(chain, status);
        if (status[3] === 1'b1) break;
        wait_cycles(32);
        tries++;
      end
      reg_write(REG_EST_CTRL, 32'(chain) | 32'(automatic_mode) << 1 | 32'(mu_shift) << 4);
      update_events = (EST_EVENTS | chain_events(chain, UPDATE_EVENTS)) & ~irq_may;
      irq_may |= update_events;
      sb_hold[chain] = 1'b1;
      reg_write(REG_EST_CMD, 32'h1);
      update_start = last_response_cycle;
    endtask

    static task automatic wait_update(output int code, output logic [31:0] status, input int limit = 80000);
      logic [31:0] settled;
      int waited;
      longint started;
      started = core_cycle;
      waited = 0;
      // Poll without pause, so that a status that moves after BUSY falls is seen.
      do begin
        reg_read(REG_EST_STATUS, status);
        waited = int'(core_cycle - started);
      end while (status[0] === 1'b1 && waited < limit);
      if (status[0] !== 1'b0) fail($sformatf("estimator still busy after %0d cycles", waited));

      // An update has ended when BUSY is low, so its status must not move.
      wait_cycles(64);
      reg_read(REG_EST_STATUS, settled);
      if (settled !== status) fail($sformatf("EST_STATUS 0x%08h with BUSY low became 0x%08h", status, settled));
      status = settled;
      code = int'(status[7:4]);
    endtask

    // Brings the model up to date after an update and releases the held
    // outputs, with the new bank as the expected switch when it was swapped.
    static task automatic conclude_update(int chain, int code, logic [31:0] status);
      bank_t active;
      bank_t shadow;
      logic [31:0] events;
      read_bank(chain, CH_ACTIVE, active);
      read_bank(chain, CH_SHADOW, shadow);

      // An update that ends before its fit keeps the last MEASURED_BINS.
      if (code == EST_ABORTED && status[15:8] !== measured_last) begin
        fail($sformatf("MEASURED_BINS 0x%02h after an aborted collection, 0x%02h before", status[15:8], measured_last));
      end
      measured_last = status[15:8];

      // events of this update from its code alone
      irq_may &= ~update_events;
      case (code)
        EST_UPDATED: irq_must |= chain_events(chain, 6'b000001) | (32'b1 << EV_EST_DONE);
        EST_ABORTED: irq_must |= chain_events(chain, 6'b010000) | (32'b1 << EV_EST_ERROR);
        EST_CANCELLED: begin
          irq_must |= 32'b1 << EV_EST_ERROR;
          irq_may |= chain_events(chain, 6'b000010);
        end
        EST_REFUSED: begin
          irq_must |= 32'b1 << EV_EST_ERROR;
          irq_may |= chain_events(chain, 6'b001010);
          reg_read(REG_IRQ_STATUS, events);
          if ((events & chain_events(chain, 6'b001010)) == 32'b0) fail($sformatf("chain %0d: code 6 with neither SWAP_REFUSED nor DROPPED_EST", chain));
        end
        EST_STOPPED: irq_may |= chain_events(chain, 6'b001011);
        default: irq_must |= 32'b1 << EV_EST_ERROR;
      endcase

      if (code == EST_STOPPED && active !== bank_model[chain].active) begin
        note($sformatf("chain %0d: the swap requested before the stop was carried out", chain));
        irq_must |= chain_events(chain, 6'b000001);
      end
      if (code == EST_UPDATED || code == EST_STOPPED && active !== bank_model[chain].active) begin
        if (code == EST_UPDATED) est_updates++;
        if (active !== shadow) fail($sformatf("chain %0d: after an update the active bank differs from the shadow bank", chain));
        bank_model[chain].active = active;
        bank_model[chain].written = 0;
        if (sb_pending[chain]) begin
          sb_later[chain].push_back(active);
        end else begin
          sb_next[chain] = active;
          sb_pending[chain] = 1'b1;
          sb_pending_valid[chain] = 0;
          sb_last_old[chain] = -1;
          sb_first_new[chain] = -1;
        end
      end else begin
        if (active !== bank_model[chain].active) fail($sformatf("chain %0d: update ended with code %0d but the active bank changed", chain, code));
        if (code >= EST_FEW_BINS && code <= EST_ABORTED && shadow !== bank_model[chain].shadow) begin
          fail($sformatf("chain %0d: update ended with code %0d but the shadow bank changed", chain, code));
        end
        if (code >= EST_CANCELLED && bank_model[chain].src_effective) complete_known[chain] = 1'b0;
      end
      bank_model[chain].shadow = shadow;
      if (status[31:16] !== 16'(est_updates)) fail($sformatf("EST_STATUS.UPDATES %0d, expected %0d", status[31:16], est_updates));
      sb_hold[chain] = 1'b0;
      release_held(chain);
      if (code == EST_UPDATED) check_swap_index(chain);
    endtask

    static task automatic run_update(input int chain, input int mu_shift, output int code, output logic [31:0] status,
                                     input bit ring_wait = 1'b1);
      start_update(chain, mu_shift, 1'b0, ring_wait);
      wait_update(code, status);
      conclude_update(chain, code, status);
    endtask

    static task automatic expect_code(string what, int code, int expected);
      if (code != expected) fail($sformatf("%s: estimator code %0d, expected %0d", what, code, expected));
    endtask

    static task automatic read_counts(int chain, output int counts [8]);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(chain_reg(chain, CH_BIN_COUNT_LO), low);
      reg_read(chain_reg(chain, CH_BIN_COUNT_HI), high);
      for (int b = 0; b < 4; b++) begin
        counts[b] = int'(low[8 * b +: 8]);
        counts[b + 4] = int'(high[8 * b +: 8]);
      end
      for (int b = 0; b < 8; b++) begin
        if (counts[b] > 32) fail($sformatf("chain %0d: bin %0d count %0d", chain, b, counts[b]));
      end
    endtask

    static task automatic read_status(int chain, output logic [31:0] status);
      reg_read(chain_reg(chain, CH_STATUS), status);
    endtask

    static task automatic clear_events();
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
      reg_write(REG_IRQ_STATUS, value);
    endtask

    static task automatic check_events(string what);
      logic [31:0] value;
      reg_read(REG_IRQ_STATUS, value);
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    static task automatic wait_axi_phase(int phase);
      do @(negedge core_clk); while (axi_clk !== 1'b1 || axi_cycle % 15 != phase);
    endtask

    static task automatic traffic(int chain, int mode, int low = 0, int high = 3900);
      source_mode[chain] = mode;
      level_low[chain] = low;
      level_high[chain] = high;
      valid_percent[chain] = 100;
    endtask

    // Origin of the reference index from the ring: the newest slot after a
    // freeze must hold the sample taken at its edge.
    static task automatic check_ring(int chain, int slots);
      logic [31:0] head;
      logic [31:0] data;
      logic [31:0] status;
      longint frozen_at;
      longint newest;
      longint index;
      int slot;
      logic [32:0] sample;
      reg_write(chain_reg(chain, CH_CTRL), axi_register[chain_reg(chain, CH_CTRL)] | 32'h2);
      frozen_at = last_response_cycle;
      reg_read(chain_reg(chain, CH_SNAP_HEAD), head);
      if (head[0] !== 1'b0 || head[31:9] !== '0) fail($sformatf("chain %0d: SNAP_HEAD 0x%08h", chain, head));
      read_status(chain, status);
      if (status[3] !== 1'b0) fail($sformatf("chain %0d: RING_READY set while frozen", chain));
      if (index_origin < 0) begin
        note("ring not checked: reference index origin unknown");
      end else begin
        newest = frozen_at - index_origin;
        while ((newest % 512) != ((int'(head[8:0]) + 511) % 512)) newest--;
        for (int read_index = 0; read_index < slots; read_index++) begin
          slot = read_index < 2 ? (int'(head[8:0]) + 511 * read_index) % 512 : int'($urandom % 512);
          reg_write(chain_reg(chain, CH_SNAP_INDEX), 32'(slot));
          reg_read(chain_reg(chain, CH_SNAP_DATA), data);
          index = newest - ((int'(head[8:0]) + 511 - slot) % 512);
          sample = reference(chain, index_origin + index);
          if (data !== sample[31:0]) begin
            fail($sformatf("chain %0d: ring slot %0d holds 0x%08h, expected 0x%08h (sample n = %0d)", chain, slot, data, sample[31:0], index));
          end
        end
      end
      reg_read(chain_reg(chain, CH_SNAP_HEAD), data);
      if (data !== head) fail($sformatf("chain %0d: SNAP_HEAD moved from %0d to %0d while frozen", chain, head, data));
      reg_write(chain_reg(chain, CH_CTRL), axi_register[chain_reg(chain, CH_CTRL)] & ~32'h2);
    endtask

    static task automatic software_swap(int chain, bank_t bank);
      load_shadow(chain, bank);
      reg_write(chain_reg(chain, CH_CMD), 32'h1);
      check_swap_index(chain);
    endtask

    static task automatic test_workload();
      int code;
      logic [31:0] status;
      longint start_cycle;
      longint valid_before [2];
      real image_before;
      real after;
      real rate;
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      beat_gaps[0] = 1'b1;
      wait_cycles(DAC_LATENCY + 4);
      for (int chain = 0; chain < 2; chain++) begin
        if (first_env_cycle[chain] < 0 || first_dac_cycle[chain] < 0) fail($sformatf("chain %0d: no valid output", chain));
      end
      $display("FIGURE envelope_latency_cycles %0d", first_env_cycle[0] - first_valid_in[0]);
      $display("FIGURE output_latency_cycles %0d", first_dac_cycle[0] - first_valid_in[0]);
      for (int chain = 0; chain < 2; chain++) begin
        if (first_env_cycle[chain] - first_valid_in[chain] != ENV_LATENCY) fail($sformatf("chain %0d: envelope latency %0d", chain, first_env_cycle[chain] - first_valid_in[chain]));
        if (first_dac_cycle[chain] - first_valid_in[chain] != DAC_LATENCY) fail($sformatf("chain %0d: output latency %0d", chain, first_dac_cycle[chain] - first_valid_in[chain]));
      end
      start_cycle = core_cycle;
      for (int chain = 0; chain < 2; chain++) valid_before[chain] = dac_valid_count[chain];

      for (int chain = 0; chain < 2; chain++) begin
        observe_chain(chain, 100);
        capture_config(chain, 2048, 2, 32'd200000);
        software_swap(chain, random_bank(1));
        set_source(chain, 1'b1);
      end
      estimator_config(8, 2, 'h80);

      for (int round = 0; round < 2; round++) begin
        for (int chain = 0; chain < 2; chain++) begin
          image_before = worst_image(chain, bank_model[chain].active, 8'hFF);
          run_update(chain, 0, code, status);
          expect_code($sformatf("chain %0d update %0d", chain, round), code, EST_UPDATED);
          if (status[15:8] !== 8'hFF) fail($sformatf("chain %0d: MEASURED_BINS 0x%02h with every bin filled", chain, status[15:8]));
          after = worst_image(chain, bank_model[chain].active, 8'hFF);
          note($sformatf("chain %0d update %0d: worst image %0.1f dBc before, %0.1f dBc after", chain, round, decibels(image_before), decibels(after)));
        end
      end
      for (int chain = 0; chain < 2; chain++) begin
        after = worst_image(chain, bank_model[chain].active, 8'hFF);
        if (after > IMAGE_LIMIT) fail($sformatf("chain %0d: image %0.1f dBc after two updates, limit %0.1f dBc", chain, decibels(after), decibels(IMAGE_LIMIT)));
      end
      check_events("after the updates");

      rate = real'(dac_valid_count[0] - valid_before[0] + dac_valid_count[1] - valid_before[1]) / (2.0 * real'(core_cycle - start_cycle));
      $display("FIGURE samples_per_cycle %0.3f", rate);
      if (rate < 0.999) fail($sformatf("%0.4f corrected samples per chain per cycle", rate));
      check_ring(0, 24);
      check_ring(1, 8);
      wait_cycles(600);
      check_ring(0, 8);
    endtask

    // TEST: SWAP
    static task automatic test_swap();
      int counts [8];
      longint cycles;
      longint swapped_at;
      int code;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] response;
      bank_t bank;
      bank_t old_bank;
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      wait_cycles(30);

      // swaps at a sample boundary
      for (int round = 0; round < 3; round++) begin
        for (int chain = 0; chain < 2; chain++) software_swap(chain, random_bank(round));
      end

      // a second request right after a swap finds the bank incomplete
      reg_write(chain_reg(0, CH_CMD), 32'h1);
      reg_write(chain_reg(0, CH_CMD), 32'h1);
      read_status(0, status);
      check_events("swap after swap");

      // an incomplete bank is refused, and a write without strobes does not count
      bank = random_bank(1);
      for (int k = 0; k <= order; k++) begin
        reg_write(chain_reg(1, CH_SHADOW + 8 * k), 32'(sext18(bank.re[k])));
        if (k != order) reg_write(chain_reg(1, CH_SHADOW + 8 * k + 4), 32'(sext18(bank.im[k])));
      end
      reg_write(chain_reg(1, CH_SHADOW + 8 * order + 4), 32'(sext18(bank.im[order])), 4'b0000);
      read_status(1, status);
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      wait_cycles(DAC_LATENCY + 8);
      reg_write(chain_reg(1, CH_SHADOW + 8 * order + 4), 32'(sext18(bank.im[order])), 4'b0100);
      reg_write(chain_reg(1, CH_SHADOW + 8 * order + 4), 32'(sext18(bank.im[order])), 4'b0011);
      read_status(1, status);
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      check_swap_index(1);
      check_events("refused swap");

      // a swap and a read of the active bank in the same cycle
      old_bank = bank_model[0].active;
      load_shadow(0, random_bank(3));
      fork
        reg_write(chain_reg(0, CH_CMD), 32'h1);
        begin
          reg_read_quiet(chain_reg(0, CH_ACTIVE), value, response);
          if (response !== RESP_OKAY || (value[17:0] !== old_bank.re[0] && value[17:0] !== bank_model[0].active.re[0])) begin
            fail($sformatf("ACTIVE_RE[0] read beside a swap: 0x%08h, response %b", value, response));
          end
        end
      join
      check_swap_index(0);

      // back-to-back collections right after a swap at D = 480 and mu = 1
      observe_chain(0, 480);
      capture_config(0, 4096, 2, 32'd200000);
      estimator_config(8, 4, 'h80);
      software_swap(0, random_bank(1));
      set_source(0, 1'b1);
      for (int round = 0; round < 2; round++) begin
        run_update(0, 0, code, status);
        expect_code("update after a swap at D = 480", code, EST_UPDATED);
        note($sformatf("D = 480, update %0d: worst image %0.1f dBc", round, decibels(worst_image(0, bank_model[0].active, 8'hFF))));
      end
      if (worst_image(0, bank_model[0].active, 8'hFF) > IMAGE_LIMIT) begin
        fail($sformatf("D = 480: image %0.1f dBc after two updates", decibels(worst_image(0, bank_model[0].active, 8'hFF))));
      end

      // A software swap in mid-capture restarts the collection: the running
      // capture is not counted, so with MAX_CAPTURES 1 and a bin left short a
      // whole capture follows the swap, and the update measures the new bank.
      observe_chain(1, 100);
      capture_config(1, 2048, 2, 32'd200000);
      estimator_config(8, 1, 'h80);
      set_source(1, 1'b0);
      load_shadow(1, cancelling_bank(1));
      skip_bin[1] = 6;
      start_update(1, 0);
      wait_capturing(1);
      wait_cycles(600);
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      swapped_at = last_response_cycle;
      set_source(1, 1'b1);
      collection_time(1, cycles);
      note($sformatf("collection ended %0d cycles after the swap", update_start + cycles - swapped_at));
      if (update_start + cycles - swapped_at < 2048 * 9 / 10) fail($sformatf("collection ended %0d cycles after a swap, captures of 2048", update_start + cycles - swapped_at));
      wait_update(code, status);
      conclude_update(1, code, status);
      expect_code("software swap during the collection", code, EST_UPDATED);
      skip_bin[1] = -1;
      check_swap_index(1);
      if (worst_image(1, bank_model[1].active, 8'hBF) > IMAGE_LIMIT) begin
        fail($sformatf("update after a swap in its collection: image %0.1f dBc", decibels(worst_image(1, bank_model[1].active, 8'hBF))));
      end

      // a software swap after the collection, while the estimator reads the bins, cancels the update
      start_update(1, 0);
      collection_time(1, cycles);
      set_source(1, 1'b0);
      software_swap(1, random_bank(1));
      set_source(1, 1'b1);
      wait_update(code, status);
      conclude_update(1, code, status);
      expect_code("software swap after the collection", code, EST_CANCELLED);
      check_events("cancelled update");
    endtask

    static task automatic wait_collecting(int chain);
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        read_status(chain, status);
        tries++;
      end while (status[2] !== 1'b1 && tries < 200);
      if (status[2] !== 1'b1) fail($sformatf("chain %0d: COLLECT_BUSY never rose", chain));
    endtask

    static task automatic wait_capturing(int chain);
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        read_status(chain, status);
        tries++;
      end while (status[1] !== 1'b1 && tries < 400);
      if (status[1] !== 1'b1) fail($sformatf("chain %0d: CAPTURE_BUSY never rose", chain));
    endtask

    // TEST: SOURCES
    static task automatic test_sources();
      int code;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] response;
      bank_t bank;
      int tries;
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK);
        observe_chain(chain, 100);
        capture_config(chain, 2048, 2, 32'd200000);
      end
      estimator_config(8, 2, 'h80);

      // estimator writes dropped while software is selected, then a software swap
      bank = random_bank(1);
      load_shadow(0, bank);
      run_update(0, 0, code, status);
      expect_code("estimator while software is selected", code, EST_REFUSED);
      irq_must |= chain_events(0, 6'b001000);
      check_events("dropped estimator writes");
      reg_write(chain_reg(0, CH_CMD), 32'h1);
      check_swap_index(0);

      // a stray software write while the estimator is selected does not block it
      set_source(0, 1'b1);
      reg_write(chain_reg(0, CH_SHADOW + 8), 32'h0000_1234);
      run_update(0, 0, code, status);
      expect_code("estimator after a stray software write", code, EST_UPDATED);

      // software writes meeting the estimator's load
      start_update(0, 0);
      tries = 0;
      do begin
        reg_write(chain_reg(0, CH_SHADOW + 8 * (tries % (order + 1)) + 4 * (tries % 2)), $urandom);
        reg_read_quiet(REG_EST_STATUS, value, response);
        tries++;
      end while (value[0] === 1'b1 && tries < 4000);
      wait_update(code, status);
      conclude_update(0, code, status);
      expect_code("software writes beside the estimator", code, EST_UPDATED);
      check_events("writes meeting");

      // source change in the middle of a load, then a software swap
      bank = '0;
      for (int k = 0; k <= order; k++) begin
        bank.re[k] = 18'h15555;
        bank.im[k] = 18'h2AAAA;
      end
      load_shadow(1, bank);
      set_source(1, 1'b1);
      start_update(1, 0);
      tries = 0;
      do begin
        reg_read_quiet(chain_reg(1, CH_SHADOW), value, response);
        tries++;
      end while (value[17:0] === 18'h15555 && tries < 4000);
      if (value[17:0] === 18'h15555) fail("chain 1: the estimator never loaded the shadow bank");
      status_known[1] = 1'b0;
      reg_write(chain_reg(1, CH_CTRL), 32'h0);
      wait_update(code, status);
      bank_model[1].set_source(1'b0);
      conclude_update(1, code, status);
      expect_code("source change in mid-load", code, EST_UPDATED);
      status_known[1] = 1'b1;
      read_status(1, status);
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      check_events("source change in mid-load");
    endtask

    // TEST: ESTIMATOR ERRORS
    static task automatic test_est_errors();
      int code;
      logic [31:0] status;
      int counts [8];
      bank_t previous_bank;
      int cr_before;
      int ci_before;
      int cr_after;
      int ci_after;
      real moved;
      bit placed;
      traffic(0, SOURCE_DISK);
      traffic(1, SOURCE_RANDOM);
      observe_chain(0, 100);
      capture_config(0, 2048, 2, 32'd200000);
      estimator_config(8, 1, 'h80);
      set_source(0, 1'b1);

      // too few bins
      traffic(0, SOURCE_DISK, 1024, 2047);
      run_update(0, 0, code, status);
      expect_code("two bins", code, EST_FEW_BINS);
      if ((status[15:8] & ~8'h0C) !== 8'h00) fail($sformatf("MEASURED_BINS 0x%02h with only bins 2 and 3 filled", status[15:8]));

      // saturated coefficient from a step in the image
      traffic(0, SOURCE_DISK);
      image_step[0] = 1'b1;
      run_update(0, 0, code, status);
      expect_code("step image", code, EST_SATURATED);
      image_step[0] = 1'b0;

      // a bin of one pair is left out, with MIN_PAIRS = 1
      estimator_config(1, 1, 'h80);
      capture_config(0, 2048, 4, 32'd200000);
      placed = 1'b0;
      for (int attempt = 0; attempt < 3 && !placed; attempt++) begin
        skip_bin[0] = 3;
        burst_level[0] = 1800;
        burst_from[0] = core_cycle + 1150 + 40 * attempt;
        burst_to[0] = burst_from[0] + 4;
        run_update(0, 0, code, status);
        read_counts(0, counts);
        if (counts[3] == 1) begin
          placed = 1'b1;
          expect_code("one-pair bin", code, EST_UPDATED);
          if (status[11] !== 1'b0) fail("a bin of one pair was measured");
          if (status[15:8] !== 8'hF7) fail($sformatf("MEASURED_BINS 0x%02h, expected 0xF7", status[15:8]));
        end else begin
          note($sformatf("attempt %0d put %0d pairs into bin 3", attempt, counts[3]));
        end
      end
      if (!placed) fail("the bench could not place a single pair in bin 3");
      skip_bin[0] = -1;

      // only bins 0 to 3 measured on a correct bank: the top levels keep their correction
      set_source(0, 1'b0);
      software_swap(0, cancelling_bank(0));
      set_source(0, 1'b1);
      estimator_config(8, 1, 'h80);
      capture_config(0, 2048, 2, 32'd200000);
      noise_lsb[0] = 16;
      traffic(0, SOURCE_DISK, 0, 2047);
      previous_bank = bank_model[0].active;
      run_update(0, 0, code, status);
      expect_code("bins 0 to 3", code, EST_UPDATED);
      if (status[15:8] !== 8'h0F) fail($sformatf("MEASURED_BINS 0x%02h, expected 0x0F", status[15:8]));
      coefficient(previous_bank, order, powers(3840 * 8 + 4, 0), cr_before, ci_before);
      coefficient(bank_model[0].active, order, powers(3840 * 8 + 4, 0), cr_after, ci_after);
      moved = $sqrt(real'((cr_after - cr_before) * (cr_after - cr_before) + (ci_after - ci_before) * (ci_after - ci_before))) / 131072.0;
      note($sformatf("c(e) at the centre of bin 7 moved by %0.5f", moved));
      if (moved > 0.01) fail($sformatf("c(e) at the centre of bin 7 moved by %0.4f with bins 4 to 7 unmeasured", moved));
      noise_lsb[0] = 0;

      // a slow tone fills bin 5 with one phase, and the bin is left out
      traffic(0, SOURCE_TONE_MIX);
      skip_bin[0] = 5;
      run_update(0, 0, code, status);
      read_counts(0, counts);
      expect_code("tone in bin 5", code, EST_UPDATED);
      if (counts[5] < 8) fail($sformatf("bin 5 got only %0d pairs of the tone", counts[5]));
      if (status[13] !== 1'b0) fail("the single-phase bin 5 was measured");
      skip_bin[0] = -1;
      check_events("estimator errors");

      // Feedback of zero, a pure image of small samples (zero divisor) and an
      // image above 1 (saturated ratio) leave every bin unmeasured.
      observe_chain(1, 100);
      capture_config(1, 2048, 2, 32'd200000);
      set_source(1, 1'b1);
      estimator_config(8, 1, 'h80);
      for (int variant = 0; variant < 3; variant++) begin
        for (int k = 0; k < 3; k++) begin
          image_re[1][k] = 0.0;
          image_im[1][k] = 0.0;
        end
        gain_re[1] = variant == 0 ? 0.0 : 1.0;
        gain_im[1] = 0.0;
        image_only[1] = variant == 1;
        image_re[1][0] = variant == 0 ? 0.0 : variant == 1 ? 1.0 : 1.5;
        traffic(1, SOURCE_DISK, 10, variant == 1 ? 60 : 1500);
        run_update(1, 0, code, status);
        expect_code($sformatf("unmeasurable bins, case %0d", variant), code, EST_FEW_BINS);
        if (status[15:8] !== 8'h00) fail($sformatf("MEASURED_BINS 0x%02h in unmeasurable case %0d", status[15:8], variant));
      end
      image_only[1] = 1'b0;

      // A constant image of 1/8 on samples that are multiples of 8 makes every
      // feedback sample exact, so every bin measures d = 1/8 and one update at
      // mu = 1 gives c = -1/8 at every level. The tolerance covers the 2^-14
      // truncation of each ratio, carried through the fit to powers of u.
      for (int chain = 0; chain < 2; chain++) begin
        set_source(chain, 1'b0);
        software_swap(chain, '0);
        set_source(chain, 1'b1);
        for (int k = 0; k < 3; k++) begin
          image_re[chain][k] = 0.0;
          image_im[chain][k] = 0.0;
        end
        image_re[chain][0] = 0.125;
        gain_re[chain] = 1.0;
        gain_im[chain] = 0.0;
        beat_gaps[chain] = chain == 1;
        sample_grain[chain] = 16'h0007;
        traffic(chain, SOURCE_DISK, 0, 3600);
        capture_config(chain, 4096, 2, 32'd200000);
      end
      estimator_config(8, 4, 'h80);
      for (int chain = 0; chain < 2; chain++) begin
        run_update(chain, 0, code, status);
        expect_code($sformatf("chain %0d: constant image", chain), code, EST_UPDATED);
        for (int k = 0; k <= order; k++) begin
          int error_re;
          int error_im;
          error_re = sext18(bank_model[chain].active.re[k]) - (k == 0 ? -16384 : 0);
          error_im = sext18(bank_model[chain].active.im[k]);
          note($sformatf("chain %0d: c%0d off by (%0d, %0d) units of 2^-17", chain, k, error_re, error_im));
          if (error_re > PRECISION || error_re < -PRECISION || error_im > PRECISION || error_im < -PRECISION) begin
            fail($sformatf("chain %0d: constant image of 1/8 gave c%0d = (%0d, %0d)", chain, k,
                           sext18(bank_model[chain].active.re[k]), sext18(bank_model[chain].active.im[k])));
          end
        end
      end
    endtask

    // TEST: ESTIMATOR LIMITS
    // The pattern has a period of 256 samples and holds 32 references of each
    // chosen bin, the others zero, with some in every residue modulo 16 so
    // that each lag window has energy. An odd PAIR_SPACING takes every
    // position once within the capture, so each chosen bin ends with exactly
    // its 32 pattern pairs whatever the feedback timing, and the bench derives
    // the bins from its own stimulus.
    localparam int LIMIT_SPACING = 7;

    static task automatic bin_pattern(int chain, logic [7:0] bin_mask, bit uneven = 1'b0);
      int rows [$];
      int positions [$];
      int owners [$];
      int level;
      real phase;
      logic [32:0] sample;
      pattern[chain].delete();
      repeat (256) pattern[chain].push_back(33'b0);
      for (int residue = 0; residue < 16; residue++) begin
        rows.delete();
        for (int row = 0; row < 16; row++) rows.push_back(row);
        rows.shuffle();
        for (int index = 0; index < 2 * $countones(bin_mask); index++) positions.push_back(16 * rows[index] + residue);
      end
      for (int b = 0; b < 8; b++) begin
        if (bin_mask[b]) repeat (32) owners.push_back(b);
      end
      owners.shuffle();
      foreach (positions[index]) begin
        do begin
          if (uneven) level = 512 * owners[index] + 16 + 96 * ((3 * owners[index]) % 5) + int'($urandom % 96);
          else level = 512 * owners[index] + 16 + int'($urandom % 480);
          phase = ($urandom % 65536) * 6.283185307179586 / 65536.0;
          sample = polar_sample(level, phase);
        end while (bin_of(sext16(sample[15:0]), sext16(sample[31:16])) != owners[index]);
        pattern[chain][positions[index]] = sample;
      end
      traffic(chain, SOURCE_PATTERN);
    endtask

    // The model of the pattern's bins, each reference with its feedback under a bank.
    static function automatic iqc_fit_model pattern_fit(int chain, bank_t bank, int mu_shift = 0);
      iqc_fit_model model;
      int level;
      int yi;
      int yq;
      logic [32:0] sample;
      model = new(order);
      for (int position = 0; position < pattern[chain].size(); position++) begin
        sample = pattern[chain][position];
        if (sample[32]) begin
          datapath(bank, order, 1'b1, sext16(sample[15:0]), sext16(sample[31:16]), level, yi, yq);
          model.add_pair(bin_of(sext16(sample[15:0]), sext16(sample[31:16])), sample[31:0],
                         observe_sample(chain, sample, {1'b1, 16'(yq), 16'(yi)}));
        end
      end
      model.min_pairs = int'(axi_register[REG_EST_CFG][5:0]);
      model.min_weight = int'(axi_register[REG_EST_CFG][31:16]);
      model.cond_frac = int'(axi_register[REG_EST_COND][15:0]);
      model.mu_shift = mu_shift;
      model.active = bank;
      model.run();
      return model;
    endfunction

    static task automatic pattern_update(string what, int chain, int expected);
      iqc_fit_model model;
      int code;
      logic [31:0] status;
      int counts [8];
      model = pattern_fit(chain, bank_model[chain].active);
      if (model.code != expected) fail($sformatf("%s: the model gives code %0d for the pattern", what, model.code));
      run_update(chain, 0, code, status);
      expect_code(what, code, expected);
      read_counts(chain, counts);
      for (int b = 0; b < 8; b++) begin
        if (counts[b] != model.pairs[b].size()) fail($sformatf("%s: bin %0d holds %0d pairs, the pattern %0d", what, b, counts[b], model.pairs[b].size()));
      end
      if (status[15:8] !== model.measured) fail($sformatf("%s: MEASURED_BINS 0x%02h, the pattern gives 0x%02h", what, status[15:8], model.measured));
      if (code == EST_UPDATED) begin
        for (int k = 0; k <= order; k++) begin
          if (bank_model[chain].shadow.re[k] !== model.shadow.re[k] || bank_model[chain].shadow.im[k] !== model.shadow.im[k]) begin
            fail($sformatf("%s: shadow c%0d = (%0d, %0d), the pattern gives (%0d, %0d)", what, k,
                           sext18(bank_model[chain].shadow.re[k]), sext18(bank_model[chain].shadow.im[k]),
                           sext18(model.shadow.re[k]), sext18(model.shadow.im[k])));
          end
        end
      end
      note($sformatf("%s: code %0d, MEASURED_BINS 0x%02h", what, code, status[15:8]));
    endtask

    // Adds 32 references to bin 0 of the pattern, at zero positions, whose
    // powers sum to a total of 32 times a power of two, less 0 or 1. They lie
    // on four phases a quarter turn apart, so the bin is not singular, and
    // the last two take the remainder of the total between them.
    static function automatic void small_bin(int chain, int exponent, bit one_less);
      int positions [$];
      logic [31:0] samples [$];
      int side;
      longint rest;
      longint remainder;
      int start;
      int q_second;
      bit found;
      side = 1 << (exponent / 2);
      for (int index = 0; index < 30; index++) begin
        case ({exponent % 2 == 1, 2'(index % 4)})
          3'b000: samples.push_back({16'(0), 16'(side)});
          3'b001: samples.push_back({16'(side), 16'(0)});
          3'b010: samples.push_back({16'(0), 16'(-side)});
          3'b011: samples.push_back({16'(-side), 16'(0)});
          3'b100: samples.push_back({16'(side), 16'(side)});
          3'b101: samples.push_back({16'(-side), 16'(side)});
          3'b110: samples.push_back({16'(-side), 16'(-side)});
          default: samples.push_back({16'(side), 16'(-side)});
        endcase
      end
      rest = (longint'(1) << (exponent + 1)) - longint'(one_less);
      start = isqrt(rest / 2);
      found = 1'b0;
      for (int i_first = start; i_first > start - 8 && !found; i_first--) begin
        for (int q_first = 0; q_first < 8 && !found; q_first++) begin
          remainder = rest - longint'(i_first) * i_first - longint'(q_first) * q_first;
          for (int i_second = 0; longint'(i_second) * i_second <= remainder && !found; i_second++) begin
            q_second = isqrt(remainder - longint'(i_second) * i_second);
            if (longint'(q_second) * q_second == remainder - longint'(i_second) * i_second && i_second + q_second > 0) begin
              samples.push_back({16'(q_first), 16'(i_first)});
              samples.push_back({16'(i_second), 16'(-q_second)});
              found = 1'b1;
            end
          end
        end
      end
      if (!found) fail($sformatf("no two references share a power of %0d", rest));

      for (int position = 0; position < 256; position++) begin
        if (!pattern[chain][position][32]) positions.push_back(position);
      end
      positions.shuffle();
      foreach (samples[index]) pattern[chain][positions[index]] = {1'b1, samples[index]};
    endfunction

    // Real part of c'_2 from the pattern, for a u^2 image term and an active c_0.
    static function automatic longint limit_value(real image_top, int offset);
      iqc_fit_model model;
      bank_t bank;
      bank = '0;
      bank.re[0] = 18'(offset);
      image_re[0][2] = image_top;
      model = pattern_fit(0, bank);
      return longint'(model.proposed[2][0]);
    endfunction

    static task automatic limit_update(string what, real image_top, int offset, int expected);
      bank_t bank;
      bank = '0;
      bank.re[0] = 18'(offset);
      if (bank_model[0].active !== bank) begin
        set_source(0, 1'b0);
        software_swap(0, bank);
        set_source(0, 1'b1);
      end
      void'(limit_value(image_top, offset));
      pattern_update(what, 0, expected);
    endtask

    static task automatic test_est_limits();
      int bins_used [6] = '{1, 4, 6, 2, 7, 0};
      logic [7:0] mask;
      real low;
      real high;
      real middle;
      real at_limit_image;
      real below_limit_image;
      int at_limit;
      int below_limit;
      int offset;
      int largest;
      iqc_fit_model model;
      for (int chain = 0; chain < 2; chain++) begin
        observe_chain(chain, 100);
        capture_config(chain, 4096, LIMIT_SPACING, 32'd1);
        set_source(chain, 1'b1);
      end
      estimator_config(8, 1, 'h80);

      // Code 2: K measured bins are enough for the fit, K - 1 are not.
      mask = '0;
      for (int index = 0; index <= order; index++) mask[bins_used[index]] = 1'b1;
      bin_pattern(1, mask);
      pattern_update("K measured bins", 1, EST_UPDATED);
      mask[bins_used[order]] = 1'b0;
      bin_pattern(1, mask);
      pattern_update("K - 1 measured bins", 1, EST_FEW_BINS);

      // Code 2 again: a bin whose weight R11 >> (E - 16) is 1 is measured,
      // and with one unit less of power it is excluded after all.
      mask = '0;
      for (int index = 1; index <= order; index++) mask[8 - index] = 1'b1;
      bin_pattern(1, mask);
      model = pattern_fit(1, bank_model[1].active);
      largest = 0;
      for (int b = 0; b < 8; b++) if (bit_length(model.total_power[b]) > largest) largest = bit_length(model.total_power[b]);
      small_bin(1, largest - 21, 1'b0);
      model = pattern_fit(1, bank_model[1].active);
      if (model.weight[0] != 1 || !model.measured[0]) fail($sformatf("bin 0 of weight 1: the model gives weight %0d", model.weight[0]));
      pattern_update("bin 0 of weight 1", 1, EST_UPDATED);
      for (int position = 0; position < 256; position++) begin
        if (pattern[1][position][32] && bin_of(sext16(pattern[1][position][15:0]), sext16(pattern[1][position][31:16])) == 0) pattern[1][position] = '0;
      end
      small_bin(1, largest - 21, 1'b1);
      model = pattern_fit(1, bank_model[1].active);
      if (model.measured[0] || model.total_power[0] != (longint'(1) << (largest - 16)) - 1) fail("bin 0 of weight 0: the model measures it");
      pattern_update("bin 0 of weight 0", 1, EST_FEW_BINS);

      // Code 3: c'_2 at the bottom of the coefficient range and one below it.
      // The image 0.2 - 0.9 u + a u^2 with a near 1, of at most 0.9 for a up
      // to 1.6, fits a u^2 term near -2^17 at mu = 1.
      image_re[0] = '{0.2, -0.9, 1.0};
      image_im[0] = '{0.0, 0.0, 0.0};
      gain_re[0] = 0.5;
      gain_im[0] = 0.0;
      bin_pattern(0, 8'hFF);
      // The u^2 term is bisected to the limit, where one feedback sample
      // rounding the other way moves c'_2 by a few units. The active c_0 moves
      // the rounding of every feedback sample, so the bisection is repeated
      // for c_0 = 0, 1, -1, 2, ... until one ends on -2^17 and one on the
      // value below.
      at_limit = 1000;
      below_limit = 1000;
      for (int step = 0; step < 100 && (at_limit == 1000 || below_limit == 1000); step++) begin
        offset = step % 2 == 0 ? step / 2 : -(step + 1) / 2;
        low = 0.5;
        high = 1.6;
        if (limit_value(low, offset) < -131072 || limit_value(high, offset) > -131073) continue;
        for (int bisection = 0; bisection < 30; bisection++) begin
          middle = (low + high) / 2.0;
          if (limit_value(middle, offset) >= -131072) low = middle;
          else high = middle;
        end
        if (at_limit == 1000 && limit_value(low, offset) == -131072) begin
          at_limit = offset;
          at_limit_image = low;
        end
        if (below_limit == 1000 && limit_value(high, offset) == -131073) begin
          below_limit = offset;
          below_limit_image = high;
        end
      end
      if (at_limit == 1000 || below_limit == 1000) fail("no image and active c_0 put c'_2 at the limit");
      note($sformatf("u^2 image term %0.9f and c_0 %0d give c'_2 = -2^17, %0.9f and %0d one below",
                     at_limit_image, at_limit, below_limit_image, below_limit));
      limit_update("c'_2 one below the range", below_limit_image, below_limit, EST_SATURATED);
      limit_update("c'_2 at the bottom of the range", at_limit_image, at_limit, EST_UPDATED);
      if (sext18(bank_model[0].shadow.re[2]) != -131072) fail($sformatf("c'_2 = %0d, expected -131072", sext18(bank_model[0].shadow.re[2])));
    endtask

    // TEST: ESTIMATOR UPDATES BIT FOR BIT
    // More updates on the limits pattern, each compared in full with the
    // model: code, BIN_COUNT, MEASURED_BINS and every shadow value.

    // Puts every reference of bin b on one phase, so that the bin fails the
    // condition test.
    static function automatic void one_phase_bin(int chain, int b, real phase);
      int level;
      logic [32:0] sample;
      for (int position = 0; position < 256; position++) begin
        sample = pattern[chain][position];
        if (!sample[32] || bin_of(sext16(sample[15:0]), sext16(sample[31:16])) != b) continue;
        do begin
          level = 512 * b + 16 + int'($urandom % 480);
          sample = polar_sample(level, phase);
        end while (bin_of(sext16(sample[15:0]), sext16(sample[31:16])) != b);
        pattern[chain][position] = sample;
      end
    endfunction

    static function automatic void compare_counts(string what, iqc_fit_model model, int counts [8]);
      for (int b = 0; b < 8; b++) begin
        if (counts[b] != model.pairs[b].size()) fail($sformatf("%s: bin %0d holds %0d pairs, the pattern %0d", what, b, counts[b], model.pairs[b].size()));
      end
    endfunction

    static function automatic void compare_fit(string what, iqc_fit_model model, logic [7:0] measured, bank_t bank);
      if (measured !== model.measured) fail($sformatf("%s: MEASURED_BINS 0x%02h, the pattern gives 0x%02h", what, measured, model.measured));
      for (int k = 0; k <= order; k++) begin
        if (bank.re[k] !== model.shadow.re[k] || bank.im[k] !== model.shadow.im[k]) begin
          fail($sformatf("%s: shadow c%0d = (%0d, %0d), the pattern gives (%0d, %0d)", what, k,
                         sext18(bank.re[k]), sext18(bank.im[k]), sext18(model.shadow.re[k]), sext18(model.shadow.im[k])));
        end
      end
    endfunction

    // Normalizing shifts sR of the measured bins, for the log.
    static function automatic string shift_list(iqc_fit_model model);
      string text;
      text = "";
      for (int b = 0; b < 8; b++) begin
        if (model.measured[b]) text = {text, $sformatf(" %0d", bit_length(model.total_power[b]) - 23)};
        else text = {text, " -"};
      end
      return text;
    endfunction

    // With SRC 0 the estimator's writes are dropped, so a fit that the model
    // loads ends with code 6 and leaves the shadow bank as it was.
    static task automatic exact_update(string what, int chain, int mu_shift, output iqc_fit_model model,
                                       input bit source = 1'b1);
      bank_t shadow_before;
      int expected;
      int code;
      logic [31:0] status;
      int counts [8];
      model = pattern_fit(chain, bank_model[chain].active, mu_shift);
      expected = model.code;
      if (!source && expected == EST_UPDATED) expected = EST_REFUSED;
      if (!source) set_source(chain, 1'b0);
      shadow_before = bank_model[chain].shadow;
      run_update(chain, mu_shift, code, status);
      expect_code(what, code, expected);
      read_counts(chain, counts);
      compare_counts(what, model, counts);
      if (code == EST_UPDATED) compare_fit(what, model, status[15:8], bank_model[chain].shadow);
      else if (status[15:8] !== model.measured) fail($sformatf("%s: MEASURED_BINS 0x%02h, the pattern gives 0x%02h", what, status[15:8], model.measured));
      if (!source) begin
        if (bank_model[chain].shadow !== shadow_before) fail($sformatf("%s: the shadow bank changed with SRC 0", what));
        irq_must |= chain_events(chain, 6'b001000);
        set_source(chain, 1'b1);
      end
      note($sformatf("%s: code %0d, MEASURED_BINS 0x%02h, sR%s", what, code, status[15:8], shift_list(model)));
    endtask

    static task automatic test_est_exact();
      iqc_fit_model model;
      iqc_fit_model second;
      int code;
      logic [31:0] status;
      int counts [8];
      for (int chain = 0; chain < 2; chain++) begin
        observe_chain(chain, 100);
        capture_config(chain, 4096, LIMIT_SPACING, 32'd1);
        set_source(chain, 1'b1);
      end
      estimator_config(8, 1, 'h80);

      // all eight bins, levels in a different window of each bin
      image_re[0] = '{0.060, -0.045, 0.030};
      image_im[0] = '{-0.035, 0.050, -0.020};
      gain_re[0] = 0.45;
      gain_im[0] = 0.30;
      bin_pattern(0, 8'hFF, 1'b1);
      exact_update("chain 0, eight bins, mu 1", 0, 0, model);
      if (model.measured != 8'hFF) fail("chain 0: the pattern does not measure every bin");
      image_re[1] = '{-0.080, 0.070, -0.040};
      image_im[1] = '{0.025, -0.030, 0.045};
      gain_re[1] = 0.62;
      gain_im[1] = -0.41;
      bin_pattern(1, 8'hFF, 1'b1);
      exact_update("chain 1, eight bins, mu 1/2", 1, 1, model);
      exact_update("chain 1, second step, mu 1/4", 1, 2, model);

      // empty bins at a large MIN_WEIGHT and at none
      bin_pattern(0, 8'b1010_1101, 1'b1);
      estimator_config(8, 1, 'h4000);
      exact_update("chain 0, five bins, MIN_WEIGHT 0x4000", 0, 1, model);
      estimator_config(8, 1, 0);
      exact_update("chain 0, five bins, MIN_WEIGHT 0", 0, 3, model);

      // four low bins alone, the worst conditioned fit
      bin_pattern(0, 8'h0F);
      estimator_config(8, 1, 'h10);
      exact_update("chain 0, bins 0 to 3, MIN_WEIGHT 0x10", 0, 0, model);

      // a bin of one phase is excluded by the condition test
      estimator_config(8, 1, 'h80);
      bin_pattern(1, 8'hFF);
      one_phase_bin(1, 5, 0.7);
      exact_update("chain 1, bin 5 of one phase", 1, 2, model);
      if (model.measured != 8'hDF) fail($sformatf("chain 1: the pattern measures 0x%02h, not every bin but 5", model.measured));

      // software source: the fit runs and its writes are dropped
      exact_update("chain 1, SRC 0", 1, 0, model, 1'b0);

      // AUTO: two updates in a row. The first one's BIN_COUNT is not read,
      // because the next collection clears it at once.
      bin_pattern(0, 8'hFF);
      model = pattern_fit(0, bank_model[0].active, 1);
      if (model.code != EST_UPDATED) fail($sformatf("AUTO: the model gives code %0d for the first update", model.code));
      start_update(0, 1, 1'b1);
      auto_update(0, est_updates + 1);
      compare_fit("AUTO, first update", model, measured_last, bank_model[0].active);
      second = pattern_fit(0, bank_model[0].active, 1);
      reg_write(REG_EST_CTRL, 32'h0000_0010);
      auto_update(0, est_updates + 1);
      wait_update(code, status);
      measured_last = status[15:8];
      expect_code("AUTO, second update", code, second.code);
      read_counts(0, counts);
      compare_counts("AUTO, second update", second, counts);
      compare_fit("AUTO, second update", second, status[15:8], bank_model[0].active);
      release_auto(0);
      check_swap_index(0);
      note($sformatf("AUTO: two updates, MEASURED_BINS 0x%02h and 0x%02h", model.measured, second.measured));
      check_events("bit-for-bit updates");
    endtask

    // TEST: ESTIMATOR CONTROL
    static task automatic expect_idle(string what, logic [31:0] expected);
      logic [31:0] status;
      reg_read(REG_EST_STATUS, status);
      if (status !== expected) fail($sformatf("%s: EST_STATUS 0x%08h, expected 0x%08h", what, status, expected));
    endtask

    // Stops an update while its chain collects, and checks that the
    // collection ends without a code or an event.
    static task automatic stop_in_collection(int chain, logic [31:0] command);
      int code;
      logic [31:0] status;
      logic [31:0] earlier;
      logic [7:0] earlier_bins;
      int counts [8];
      read_status(chain, earlier);
      earlier_bins = measured_last;
      start_update(chain, 0);
      wait_capturing(chain);
      wait_cycles(1500);
      reg_write(REG_EST_CMD, command);
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_code($sformatf("chain %0d: stop in the collection", chain), code, EST_STOPPED);
      if (status[15:8] !== earlier_bins) fail($sformatf("MEASURED_BINS 0x%02h after a stop in the collection, 0x%02h before", status[15:8], earlier_bins));
      read_status(chain, status);
      if (status[2:1] !== 2'b00) fail($sformatf("chain %0d: STATUS 0x%08h after a stop in the collection", chain, status));
      if (status[7:4] !== earlier[7:4]) fail($sformatf("chain %0d: CAPTURE_CODE %0d after a stop, %0d before", chain, status[7:4], earlier[7:4]));
      read_counts(chain, counts);
      foreach (counts[b]) if (counts[b] != 0) fail($sformatf("chain %0d: bin %0d holds %0d pairs after a stop", chain, b, counts[b]));
    endtask

    // Waits in AUTO mode until UPDATES reaches a count, with every update
    // done, and queues the chain's new active bank for the scoreboard.
    static task automatic auto_update(int chain, int updates);
      logic [31:0] status;
      bank_t active;
      int code;
      longint started;
      started = core_cycle;
      do reg_read(REG_EST_STATUS, status); while (status[31:16] != 16'(updates) && core_cycle - started < 60000);
      code = int'(status[7:4]);
      if (status[31:16] != 16'(updates) || code != EST_UPDATED) begin
        fail($sformatf("AUTO: EST_STATUS 0x%08h, waiting for update %0d on chain %0d", status, updates, chain));
      end
      measured_last = status[15:8];
      read_bank(chain, CH_ACTIVE, active);
      if (active === bank_model[chain].active) fail($sformatf("AUTO: update %0d left chain %0d's bank as it was", updates, chain));
      bank_model[chain].active = active;
      bank_model[chain].written = 0;
      if (sb_pending[chain]) sb_later[chain].push_back(active);
      else begin
        sb_next[chain] = active;
        sb_pending[chain] = 1'b1;
        sb_pending_valid[chain] = 0;
      end
      irq_must |= chain_events(chain, 6'b000001) | (32'b1 << EV_EST_DONE);
      est_updates++;
    endtask

    static task automatic release_auto(int chain);
      bank_t shadow;
      read_bank(chain, CH_SHADOW, shadow);
      bank_model[chain].shadow = shadow;
      sb_hold[chain] = 1'b0;
      release_held(chain);
      if (sb_pending[chain] || sb_later[chain].size() > 0) fail($sformatf("AUTO: chain %0d never showed every new bank", chain));
      sb_later[chain].delete();
    endtask

    static task automatic test_control();
      int code;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] response;
      int counts [8];
      int tries;
      bank_t shadow_before;
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK);
        observe_chain(chain, 100);
        capture_config(chain, 2048, 2, 32'd200000);
        set_source(chain, 1'b1);
      end
      estimator_config(8, 1, 'h80);

      // commands while idle: STOP, and START with STOP, do nothing
      reg_write(REG_EST_CMD, 32'h2);
      reg_write(REG_EST_CMD, 32'h3);
      wait_cycles(200);
      expect_idle("START with STOP while idle", 32'h0);
      reg_read(chain_reg(0, CH_STATUS), status);
      if (status[2:1] !== 2'b00) fail("a collection started on START with STOP");

      // STOP, and START with STOP, in the collection of each chain
      stop_in_collection(0, 32'h2);
      stop_in_collection(1, 32'h3);

      // START while busy is ignored
      start_update(1, 1);
      wait_collecting(1);
      reg_write(REG_EST_CMD, 32'h1);
      wait_update(code, status);
      conclude_update(1, code, status);
      expect_code("START while busy", code, EST_UPDATED);
      wait_cycles(3000);
      expect_idle("after START while busy", status);

      // STOP in the load: the shadow bank may be partly written and the swap may follow
      shadow_before = bank_model[0].shadow;
      start_update(0, 0);
      tries = 0;
      do begin
        reg_read_quiet(chain_reg(0, CH_SHADOW), value, response);
        tries++;
      end while (value[17:0] === shadow_before.re[0] && tries < 4000);
      reg_write(REG_EST_CMD, 32'h2);
      wait_update(code, status);
      conclude_update(0, code, status);
      expect_code("STOP in the load", code, EST_STOPPED);
      if (status[15:8] !== 8'hFF) fail($sformatf("MEASURED_BINS 0x%02h after a stop past the fit", status[15:8]));
      complete_known[0] = 1'b0;

      // MIN_PAIRS above 32 leaves every bin unmeasured
      estimator_config(33, 1, 'h80);
      run_update(1, 0, code, status);
      expect_code("MIN_PAIRS 33", code, EST_FEW_BINS);
      if (status[15:8] !== 8'h00) fail($sformatf("MEASURED_BINS 0x%02h with MIN_PAIRS 33", status[15:8]));

      // CAPTURE_LEN 0 acts as 1, so the capture ends before any lag window
      estimator_config(8, 1, 'h80);
      capture_config(1, 0, 2, 32'd200000);
      run_update(1, 0, code, status);
      expect_code("CAPTURE_LEN 0", code, EST_FEW_BINS);
      read_status(1, status);
      if (status[7:4] !== 4'(CAP_DONE) || status[8] !== 1'b1 || status[15:12] !== 4'b0) fail($sformatf("chain 1 STATUS 0x%08h after a capture of one sample", status));
      read_counts(1, counts);
      foreach (counts[b]) if (counts[b] != 0) fail($sformatf("bin %0d holds %0d pairs after a capture of one sample", b, counts[b]));
      capture_config(1, 2048, 2, 32'd200000);

      // PAIR_SPACING 0 acts as 1, and an odd spacing takes the second sample of words
      for (int spacing = 0; spacing <= 3; spacing += 3) begin
        capture_config(0, 2048, spacing, 32'd200000);
        run_update(0, 1, code, status);
        expect_code($sformatf("PAIR_SPACING %0d", spacing), code, EST_UPDATED);
      end
      capture_config(0, 2048, 2, 32'd200000);

      // AUTO: two updates on chain 0, then the chain and MU_SHIFT change from the next update on
      sb_hold[0] = 1'b1;
      sb_hold[1] = 1'b1;
      irq_may |= EST_EVENTS | chain_events(0, UPDATE_EVENTS) | chain_events(1, UPDATE_EVENTS);
      reg_write(REG_EST_CTRL, 32'h0000_0002);
      reg_write(REG_EST_CMD, 32'h1);
      auto_update(0, est_updates + 1);
      reg_write(REG_EST_CTRL, 32'h0000_0013);
      auto_update(0, est_updates + 1);
      auto_update(1, est_updates + 1);
      reg_write(REG_EST_CTRL, 32'h0000_0011);
      auto_update(1, est_updates + 1);
      wait_update(code, status);
      measured_last = status[15:8];
      expect_code("AUTO cleared", code, EST_UPDATED);
      if (status[31:16] !== 16'(est_updates)) fail($sformatf("UPDATES %0d after AUTO, expected %0d", status[31:16], est_updates));
      release_auto(0);
      release_auto(1);
      check_swap_index(1);

      // AUTO through a core reset: the cancelled update and the refused captures
      // before the refill end with errors, and updating resumes on its own
      sb_hold[0] = 1'b1;
      irq_may |= EST_EVENTS | chain_events(0, UPDATE_EVENTS);
      reg_write(REG_EST_CTRL, 32'h0000_0002);
      reg_write(REG_EST_CMD, 32'h1);
      wait_collecting(0);
      core_reset_pulse(16);
      access_after_reset("core reset in AUTO", chain_reg(0, CH_STATUS));
      wait_cycles(2 * DAC_LATENCY);
      release_held(0);
      irq_must |= (32'b1 << EV_EST_ERROR);
      auto_update(0, est_updates + 1);
      reg_write(REG_EST_CMD, 32'h2);
      wait_update(code, status);
      measured_last = status[15:8];
      expect_code("STOP in AUTO", code, EST_STOPPED);
      release_auto(0);
      wait_cycles(6000);
      reg_read(REG_EST_STATUS, value);
      if (value !== status) fail($sformatf("EST_STATUS 0x%08h after a stop in AUTO became 0x%08h", status, value));
      irq_may |= chain_events(0, 6'b010000);
      check_events("estimator control");
    endtask

    // TEST: CAPTURE
    static task automatic test_capture();
      for (int chain = 0; chain < 2; chain++) begin
        traffic(1 - chain, SOURCE_RANDOM);
        capture_checks(chain);
        observe[chain] = 1'b0;
        quiet_from[chain] = -1;
        quiet_to[chain] = -1;
      end
      check_events("captures");
    endtask

    // Core edges from the START response until COLLECT_BUSY is seen low.
    static task automatic collection_time(int chain, output longint cycles);
      logic [31:0] status;
      wait_collecting(chain);
      do read_status(chain, status); while (status[2] === 1'b1 && core_cycle - update_start < 200000);
      cycles = last_response_cycle - update_start;
    endtask

    static task automatic capture_checks(int chain);
      int code;
      logic [31:0] status;
      logic [31:0] chain_status;
      int counts [8];
      int total;
      longint cycles;
      int length;
      traffic(chain, SOURCE_DISK, 512, 3900);
      observe_chain(chain, 100);
      capture_config(chain, 2048, 2, 32'd200000);
      estimator_config(1, 1, 'h80);

      // A capture that starts in and spans a gap of invalid samples. The
      // feedback must flow before the capture starts, or every pair is off.
      wait_cycles(200);
      quiet_from[chain] = core_cycle;
      quiet_to[chain] = core_cycle + 700;
      run_update(chain, 0, code, status);
      read_counts(chain, counts);
      read_status(chain, chain_status);
      if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("chain %0d: capture across a gap ended with code %0d", chain, chain_status[7:4]));
      if (counts[0] != 0) fail($sformatf("chain %0d: zero references reached bin 0 (%0d pairs)", chain, counts[0]));
      total = 0;
      foreach (counts[b]) total += counts[b];
      if (total == 0) fail($sformatf("chain %0d: the capture across a gap took no pair", chain));

      // bin thresholds at (4096 k, 0) and one below
      for (int side = 0; side < 2; side++) begin
        pattern[chain].delete();
        for (int index = 0; index < 4; index++) begin
          pattern[chain].push_back({1'b1, 16'(index == 1 ? 16384 - side : index == 3 ? -16384 + side : 0),
                                    16'(index == 0 ? 16384 - side : index == 2 ? -16384 + side : 0)});
        end
        traffic(chain, SOURCE_PATTERN);
        run_update(chain, 0, code, status);
        read_counts(chain, counts);
        for (int b = 0; b < 8; b++) begin
          if ((b == 4 - side) != (counts[b] > 0)) fail($sformatf("chain %0d, |x| = %0d: bin %0d holds %0d pairs", chain, 16384 - side, b, counts[b]));
        end
      end


      // pairs at least PAIR_SPACING samples apart
      traffic(chain, SOURCE_DISK);
      capture_config(chain, 2048, 40, 32'd200000);
      run_update(chain, 0, code, status);
      read_counts(chain, counts);
      total = 0;
      foreach (counts[b]) total += counts[b];
      if (total < 20 || total > 39) fail($sformatf("chain %0d: PAIR_SPACING 40 over 2048 samples gave %0d pairs", chain, total));

      // Full bins end the collection at once, and a bin left unfilled keeps
      // every capture to its length. The stop then ends the update while it
      // reads the bins.
      estimator_config(8, 15, 'h80);
      capture_config(chain, 4096, 2, 32'd200000);
      start_update(chain, 0);
      collection_time(chain, cycles);
      read_counts(chain, counts);
      foreach (counts[b]) if (counts[b] != 32) fail($sformatf("chain %0d: bin %0d holds %0d pairs with every bin fed", chain, b, counts[b]));
      note($sformatf("chain %0d: collection with every bin fed took %0d cycles", chain, cycles));
      if (cycles > 4096) fail($sformatf("chain %0d: a collection of 15 captures with full bins took %0d cycles", chain, cycles));
      reg_write(REG_EST_CMD, 32'h2);
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_code("stop while the bins are read", code, EST_STOPPED);
      for (int b = 0; b < 8; b++) begin
        skip_bin[chain] = b;
        length = b % 2 == 0 ? 3000 : 8191;
        estimator_config(8, b % 4 < 2 ? 2 : 0, 'h80);
        capture_config(chain, length, 2, 32'd200000);
        if (length > 4096) length = 4096;
        start_update(chain, 0);
        collection_time(chain, cycles);
        read_counts(chain, counts);
        reg_write(REG_EST_CMD, 32'h2);
        note($sformatf("chain %0d: collection with bin %0d short took %0d cycles, %0d pairs in it", chain, b, cycles, counts[b]));
        if (counts[b] >= 32) fail($sformatf("chain %0d: bin %0d filled without its levels", chain, b));
        if (b % 4 < 2 && cycles < 2 * length * 9 / 10) fail($sformatf("chain %0d: two captures of %0d with bin %0d short took only %0d cycles", chain, length, b, cycles));
        if (b % 4 >= 2 && cycles < length * 9 / 10) fail($sformatf("chain %0d: a capture of %0d with bin %0d short took only %0d cycles", chain, length, b, cycles));
        if (b % 4 >= 2 && cycles > length * 3 / 2) fail($sformatf("chain %0d: MAX_CAPTURES 0 ran a collection of %0d cycles, captures of %0d", chain, cycles, length));
        wait_update(code, status);
        conclude_update(chain, code, status);
        expect_code("stop while the bins are read", code, EST_STOPPED);
      end
      skip_bin[chain] = -1;
      estimator_config(1, 1, 'h80);
      capture_config(chain, 2048, 2, 32'd200000);

      // FIFO_CLEAR during a capture, then a capture that must not see it again
      start_update(chain, 0);
      wait_capturing(chain);
      reg_write(chain_reg(chain, CH_CMD), 32'h2);
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_code("FIFO_CLEAR", code, EST_ABORTED);
      expect_capture(chain, CAP_CLEAR);
      run_update(chain, 0, code, status);
      expect_capture(chain, CAP_DONE);
      reg_write(chain_reg(chain, CH_CMD), 32'h2);
      wait_cycles(40);
      expect_capture(chain, CAP_DONE);
      check_events("FIFO_CLEAR outside a capture");

      // Overflow needs feedback words faster than the core drains them, so the
      // observation path floods every slot on a clock of 0.8 ns. That is
      // above the specified 600 MHz but leaves the drops about 8 ns apart,
      // which the event crossing is built for.
      capture_config(chain, 4096, 2, 32'd200000);
      start_update(chain, 0);
      wait_capturing(chain);
      irq_may |= chain_events(chain, 6'b100000);
      flood[chain] = 1'b1;
      fb_period = 0.8;
      wait_cycles(900);
      flood[chain] = 1'b0;
      fb_period = core_period * 15.0 / 8.0;
      wait_update(code, status);
      conclude_update(chain, code, status);
      irq_must |= chain_events(chain, 6'b100000);
      expect_code("overflow", code, EST_ABORTED);
      expect_capture(chain, CAP_OVERFLOW);
      check_events("overflow");
      capture_config(chain, 2048, 2, 32'd200000);

      // A feedback reset after overflows raises no OVERFLOW of its own. The
      // count of drops before it is odd or even at random, so a few bursts of
      // different lengths are tried.
      for (int burst = 0; burst < 3; burst++) begin
        irq_may |= chain_events(chain, 6'b100000);
        flood[chain] = 1'b1;
        fb_period = 0.8;
        wait_cycles(150 + 37 * burst);
        flood[chain] = 1'b0;
        fb_period = core_period * 15.0 / 8.0;
        wait_cycles(20);
        clear_events();
        irq_may &= ~chain_events(chain, 6'b100000);
        fb_reset_pulse(4 * fb_period);
        wait_cycles(40);
        check_events("feedback reset after overflows");
      end

      // FREEZE during a capture, a refused capture, and one after the refill
      start_update(chain, 0);
      wait_capturing(chain);
      reg_write(chain_reg(chain, CH_CTRL), 32'h2);
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_code("FREEZE", code, EST_ABORTED);
      expect_capture(chain, CAP_FREEZE);
      reg_write(chain_reg(chain, CH_CTRL), 32'h0);
      run_update(chain, 0, code, status, 1'b0);
      expect_code("capture before the refill", code, EST_ABORTED);
      expect_capture(chain, CAP_REFUSED);
      wait_cycles(600);
      read_status(chain, chain_status);
      if (chain_status[3] !== 1'b1) fail($sformatf("chain %0d: RING_READY low 600 samples after FREEZE was cleared", chain));
      run_update(chain, 0, code, status);
      expect_capture(chain, CAP_DONE);

      // a feedback sample lost in mid-capture goes unseen
      start_update(chain, 0);
      wait_capturing(chain);
      wait_cycles(300);
      drop_samples[chain] = 1;
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_capture(chain, CAP_DONE);
      check_events("captures");
    endtask

    static task automatic expect_capture(int chain, int capture_code);
      logic [31:0] status;
      int counts [8];
      read_status(chain, status);
      if (status[7:4] !== 4'(capture_code)) fail($sformatf("chain %0d: CAPTURE_CODE %0d, expected %0d", chain, status[7:4], capture_code));
      if (status[2:1] !== 2'b00) fail($sformatf("chain %0d: capture or collection still busy", chain));
      if (capture_code >= CAP_FB_RESET) begin
        irq_must |= chain_events(chain, 6'b010000);
        read_counts(chain, counts);
        foreach (counts[b]) if (counts[b] != 0) fail($sformatf("chain %0d: bin %0d holds %0d pairs after an abort", chain, b, counts[b]));
      end
    endtask

    // TEST: LAG
    // Captures start at one phase of the 15-cycle pattern that core_clk and
    // fb_clk share, with a fixed gap slot, so that a random-data capture finds
    // the true lag for a given D and a directed one must find the same.
    static task automatic lag_capture(int chain, output int lag, output bit none);
      int code;
      logic [31:0] status;
      logic [31:0] chain_status;
      wait_axi_phase(0);
      run_update(chain, 0, code, status);
      read_status(chain, chain_status);
      if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("lag capture ended with code %0d", chain_status[7:4]));
      lag = int'($signed(chain_status[15:12]));
      none = chain_status[8];
    endtask

    static task automatic test_lag();
      int delays [2];
      int lag;
      bit none;
      for (int chain = 0; chain < 2; chain++) begin
        fixed_slots[chain] = 1'b1;
        traffic(chain, SOURCE_DISK);
      end
      observe_chain(0, 100);
      observe_chain(1, 100);
      estimator_config(1, 1, 'h80);
      irq_may |= chain_events(0, 6'b001000) | chain_events(1, 6'b001000);
      for (int chain = 0; chain < 2; chain++) lag_checks(chain, delays[chain]);

      // Both chains are fed alike from the start, so they must see one loop delay.
      if (delays[0] != delays[1]) fail($sformatf("true loop delay %0d on chain 0 and %0d on chain 1", delays[0], delays[1]));

      // D above 480 acts as 480
      for (int chain = 0; chain < 2; chain++) begin
        observe_chain(chain, 480);
        fixed_slots[chain] = 1'b1;
      end
      wait_cycles(600);
      for (int chain = 0; chain < 2; chain++) begin
        int lag_480;
        traffic(chain, SOURCE_DISK);
        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd480);
        lag_capture(chain, lag_480, none);
        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd511);
        lag_capture(chain, lag, none);
        if (lag != lag_480) fail($sformatf("chain %0d: LAG %0d at D = 511 and %0d at D = 480", chain, lag, lag_480));
      end
    endtask

    static task automatic lag_checks(int chain, output int true_delay);
      int lag;
      bit none;
      int first_lag;
      int magnitudes [$];
      for (int k = 0; k < 3; k++) begin
        image_re[chain][k] = 0.0;
        image_im[chain][k] = 0.0;
      end
      gain_re[chain] = 0.5;
      gain_im[chain] = 0.0;
      capture_config(chain, 1100, 2, 32'd1);
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
      wait_cycles(600);

      // true lag from random data, twice at the same phase
      lag_capture(chain, first_lag, none);
      if (none) fail($sformatf("chain %0d: random data gave no interior lag at D = 100", chain));
      lag_capture(chain, lag, none);
      if (lag != first_lag) fail($sformatf("chain %0d: random data gave lags %0d and %0d at one phase", chain, first_lag, lag));
      true_delay = 100 + first_lag;
      note($sformatf("chain %0d: true loop delay %0d samples", chain, true_delay));

      // ramped envelope with true lags +3 and 0
      for (int target = 3; target >= 0; target -= 3) begin
        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'(true_delay - target));
        traffic(chain, SOURCE_DISK);
        lag_capture(chain, lag, none);
        if (lag != target || none) fail($sformatf("chain %0d: random data at true lag %0d: LAG %0d, LAG_NONE %b", chain, target, lag, none));
        traffic(chain, SOURCE_RAMP, 200, 3800);
        ramp_period[chain] = 97;
        lag_capture(chain, lag, none);
        if (lag != target || none) fail($sformatf("chain %0d: ramp at true lag %0d: LAG %0d, LAG_NONE %b", chain, target, lag, none));
      end

      // the dip of the second review: magnitudes 3 3 3 0 1 2 3 3 3 3 3, repeated
      // every 17 samples so that the used samples see every position
      magnitudes = '{3, 3, 3, 0, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
      pattern[chain].delete();
      foreach (magnitudes[index]) begin
        case (index % 4)
          0: pattern[chain].push_back({1'b1, 16'h0, 16'(6400 * magnitudes[index])});
          1: pattern[chain].push_back({1'b1, 16'(6400 * magnitudes[index]), 16'h0});
          2: pattern[chain].push_back({1'b1, 16'h0, 16'(-6400 * magnitudes[index])});
          default: pattern[chain].push_back({1'b1, 16'(-6400 * magnitudes[index]), 16'h0});
        endcase
      end
      traffic(chain, SOURCE_PATTERN);
      lag_capture(chain, lag, none);
      if (lag != 0 || none) fail($sformatf("chain %0d: dip pattern at true lag 0: LAG %0d, LAG_NONE %b", chain, lag, none));

      // After a feedback sample is lost between captures, the next capture
      // aligns afresh. The packer then pairs samples the other way, which
      // can move the lag by one, and the ramp must agree with random data.
      traffic(chain, SOURCE_DISK);
      drop_samples[chain] = 1;
      wait_cycles(100);
      lag_capture(chain, first_lag, none);
      if (first_lag < -1 || first_lag > 1 || none) fail($sformatf("chain %0d: after one lost feedback sample: LAG %0d, LAG_NONE %b", chain, first_lag, none));
      traffic(chain, SOURCE_RAMP, 200, 3800);
      lag_capture(chain, lag, none);
      if (lag != first_lag || none) fail($sformatf("chain %0d: after one lost feedback sample: ramp LAG %0d, random data LAG %0d", chain, lag, first_lag));

    endtask

    // TEST: LAG ON A RAMP
    // Each capture starts at a planned core edge on one axi phase, with the
    // feedback gap in a fixed slot, so n0 and the first numbered feedback
    // sample keep one offset to that edge. The energy rule locates n0, random
    // data gives the true lag, and the search of every later capture is then
    // predicted from the samples that were sent.
    static task automatic plan_start(int phase, int lead, output longint command_edge);
      wait_axi_phase(phase);
      command_edge = core_cycle + 30 * ((lead + 29) / 30);
    endtask

    static task automatic start_at(int chain, longint command_edge, output int lag, output bit none, output int pairs);
      int code;
      logic [31:0] status;
      logic [31:0] chain_status;
      int counts [8];
      wait_cycles(int'(command_edge - core_cycle));
      update_events = (EST_EVENTS | chain_events(chain, UPDATE_EVENTS)) & ~irq_may;
      irq_may |= update_events;
      sb_hold[chain] = 1'b1;
      reg_write(REG_EST_CMD, 32'h1);
      update_start = last_response_cycle;
      wait_update(code, status);
      conclude_update(chain, code, status);
      expect_code("capture on a planned edge", code, EST_FEW_BINS);
      read_status(chain, chain_status);
      if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("chain %0d: capture on a planned edge ended with code %0d", chain, chain_status[7:4]));
      lag = int'($signed(chain_status[15:12]));
      none = chain_status[8];
      read_counts(chain, counts);
      pairs = 0;
      foreach (counts[b]) pairs += counts[b];
    endtask

    // Window 0 of a capture whose reference n0 - D is at edge first_reference
    // and whose feedback sample 0 observed the reference at edge first_feedback.
    static function automatic bit expected_lag(int chain, longint first_reference, longint first_feedback,
                                               logic [31:0] min_energy, output int lag, output bit none);
      int reference_magnitude [32][9];
      int feedback_magnitude [32];
      logic [32:0] sample;
      for (int j = 0; j < 32; j++) begin
        for (int k = 0; k < 9; k++) begin
          sample = reference(chain, first_reference + 16 * j + 4 - k);
          reference_magnitude[j][k] = lag_magnitude(sample[31:0]);
        end
        feedback_magnitude[j] = lag_magnitude(feedback_history[chain][(first_feedback + 16 * j) % HISTORY]);
      end
      return lag_window(reference_magnitude, feedback_magnitude, min_energy, lag, none);
    endfunction

    // Offset from the command edge to n0 as a core edge. The references are one
    // constant sample but for 64 zeros ending before edge Q, and the energy
    // threshold asks for 32 nonzero references at every lag. Window 0 is then
    // accepted, and the capture takes pairs, exactly when n0 - D - 4 >= Q.
    static task automatic locate_origin(int chain, int phase, int delay, output int origin);
      int magnitude;
      int low;
      int high;
      int middle;
      bit passed;
      longint command_edge;
      int lag;
      bit none;
      int pairs;
      pattern[chain].delete();
      pattern[chain].push_back({1'b1, 16'h0000, 16'h4000});
      traffic(chain, SOURCE_PATTERN);
      magnitude = lag_magnitude(32'h0000_4000);
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'(delay));
      reg_write(chain_reg(chain, CH_LAG_MIN_ENERGY), 32'(32 * magnitude * magnitude));

      // Q - command edge: low must pass and high fail
      low = -delay - 4;
      high = -delay + 60;
      for (int step = 0; step < 8 && high - low > 1; step++) begin
        middle = step == 0 ? low : step == 1 ? high : (low + high) / 2;
        plan_start(phase, delay + 400, command_edge);
        quiet_from[chain] = command_edge + middle - 64;
        quiet_to[chain] = command_edge + middle;
        start_at(chain, command_edge, lag, none, pairs);
        passed = pairs > 0;
        if (step == 0 && !passed) fail($sformatf("chain %0d: no pairs with the zeros well before the window", chain));
        if (step == 1 && passed) fail($sformatf("chain %0d: pairs with the zeros inside the window", chain));
        if (step >= 2) begin
          if (passed) low = middle;
          else high = middle;
        end
      end
      quiet_from[chain] = -1;
      quiet_to[chain] = -1;
      if (high - low != 1) fail($sformatf("chain %0d: n0 not located", chain));
      origin = low + delay + 4;
    endtask

    // Checks LAG and LAG_NONE against the window rules, and returns 1 when they
    // miss the true lag: an interior lag that is not the true one, or none set
    // for a true lag of -3 to +3.
    static task automatic ramp_capture(int chain, int phase, int origin, int feedback_origin, int true_lag,
                                       string stimulus, output bit missed);
      longint command_edge;
      int delay;
      int lag;
      bit none;
      int pairs;
      int model_lag;
      bit model_none;
      delay = origin - feedback_origin - true_lag;
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'(delay));
      plan_start(phase, 60, command_edge);
      start_at(chain, command_edge, lag, none, pairs);
      if (!expected_lag(chain, command_edge + origin - delay, command_edge + feedback_origin, 32'd1, model_lag, model_none)) begin
        fail($sformatf("chain %0d: %s window 0 below the energy threshold", chain, stimulus));
      end
      note($sformatf("chain %0d, %s: true lag %0d, LAG %0d, LAG_NONE %b", chain, stimulus, true_lag, lag, none));
      if (lag != model_lag || none != model_none) begin
        fail($sformatf("chain %0d, %s at true lag %0d: LAG %0d, LAG_NONE %b, the window rules give %0d, %b",
                       chain, stimulus, true_lag, lag, none, model_lag, model_none));
      end
      missed = none ? true_lag > -4 && true_lag < 4 : lag != true_lag;
    endtask

    // Without an image the sawtooth must give every true lag of -3 to +3 and
    // LAG_NONE at -4 and +4. With the modelled image only the window rules are
    // checked, unless with_image asks for the true lags as well.
    static task automatic test_lag_ramp(bit with_image);
      int origin;
      int feedback_origin;
      int lag;
      bit none;
      int pairs;
      bit missed;
      int misses;
      int phase;
      longint command_edge;
      ramp_seed = 1;
      void'($value$plusargs("ramp_seed=%d", ramp_seed));
      note($sformatf("ramp seed %0d", ramp_seed));
      for (int chain = 0; chain < 2; chain++) begin
        fixed_slots[chain] = 1'b1;
        traffic(chain, SOURCE_DISK);
        observe_chain(chain, 100);
        capture_config(chain, 1000, 16, 32'd1);
        if (!with_image) begin
          for (int k = 0; k < 3; k++) begin
            image_re[chain][k] = 0.0;
            image_im[chain][k] = 0.0;
          end
        end
      end
      estimator_config(33, 1, 'h80);
      misses = 0;

      for (int chain = 0; chain < 2; chain++) begin
        phase = chain == 0 ? 0 : 7;
        reg_write(REG_EST_CTRL, 32'(chain));
        locate_origin(chain, phase, 100, origin);

        // true lag from random data
        traffic(chain, SOURCE_DISK);
        reg_write(chain_reg(chain, CH_LAG_MIN_ENERGY), 32'd1);
        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
        plan_start(phase, 60, command_edge);
        start_at(chain, command_edge, lag, none, pairs);
        if (none) fail($sformatf("chain %0d: random data gave no interior lag at D = 100", chain));
        feedback_origin = origin - 100 - lag;
        note($sformatf("chain %0d, axi phase %0d: n0 at command edge + %0d, feedback sample 0 of reference n0 - D - %0d",
                       chain, phase, origin, lag));
        ramp_capture(chain, phase, origin, feedback_origin, lag, "random data", missed);
        if (missed) fail($sformatf("chain %0d: random data missed its own lag", chain));

        // sawtooth as in the capture unit's bench, true lags -6 to +6, or -4 to +4 with the image
        traffic(chain, SOURCE_SAW, 250, 3770);
        ramp_period[chain] = 256;
        saw_jitter[chain] = 50;
        for (int true_lag = with_image ? -4 : -6; true_lag <= (with_image ? 4 : 6); true_lag++) begin
          ramp_capture(chain, phase, origin, feedback_origin, true_lag, with_image ? "sawtooth with image" : "sawtooth", missed);
          if (missed && true_lag >= -4 && true_lag <= 4) misses++;
        end

        // constant envelope with its phase in random steps
        if (!with_image) begin
          traffic(chain, SOURCE_SAW, 3000, 3000);
          saw_jitter[chain] = 0;
          for (int true_lag = -1; true_lag <= 2; true_lag += 3) begin
            ramp_capture(chain, phase, origin, feedback_origin, true_lag, "constant envelope", missed);
          end
        end
        traffic(chain, SOURCE_DISK);
      end
      note($sformatf("%0d of 18 sawtooth captures with a true lag of -4 to +4 missed it", misses));
      if (misses != 0) fail($sformatf("the sawtooth%s missed the true lag in %0d captures", with_image ? " with the modelled image" : "", misses));
      check_events("lag on a ramp");
    endtask

    // TEST: BUSY AND SNAP_DATA
    // Polls EST_STATUS without pause until UPDATES reaches a count, for at
    // least the given cycles, or until BUSY falls when until_idle is set.
    // Between AUTO updates BUSY reads 1, and UPDATES rises by one at a time
    // with CODE 1 in the same read.
    static task automatic watch_busy(int updates, bit until_idle, int cancel_code, output logic [31:0] status,
                                     input int cycles = 0);
      logic [31:0] last;
      longint started;
      bit code_seen;
      started = core_cycle;
      code_seen = cancel_code == 0;
      reg_read(REG_EST_STATUS, last);
      status = last;
      while ((until_idle ? status[0] === 1'b1 : status[31:16] != 16'(updates) || core_cycle - started < cycles)
             && core_cycle - started < 60000) begin
        reg_read(REG_EST_STATUS, status);
        if (status[7:4] == 4'(cancel_code) && status[31:16] == last[31:16]) code_seen = 1'b1;
        if (status[31:16] != last[31:16] && (status[31:16] != last[31:16] + 16'd1 || status[7:4] != 4'(EST_UPDATED))) begin
          fail($sformatf("AUTO: EST_STATUS 0x%08h after 0x%08h", status, last));
        end
        if (status[0] !== 1'b1 && !(until_idle && status[31:16] == 16'(updates))) begin
          fail($sformatf("AUTO: BUSY low between updates, EST_STATUS 0x%08h", status));
        end
        last = status;
      end
      if (status[31:16] != 16'(updates) || until_idle && status[0] !== 1'b0) fail($sformatf("AUTO: EST_STATUS 0x%08h, waiting for update %0d", status, updates));
      if (!code_seen) fail($sformatf("AUTO: code %0d never read between updates", cancel_code));
    endtask

    // A SNAP_DATA read that starts at axi edge S is judged at S and the four
    // edges after it. It answers SLVERR one edge after the first of these at
    // which the core reset is pending, and otherwise OKAY five edges after S.
    static task automatic check_snap_read(int chain, bit frozen, logic [31:0] expected, ref int outcomes [6]);
      logic [31:0] data;
      logic [1:0] response;
      longint start;
      longint refused_at;
      reg_read_response(chain_reg(chain, CH_SNAP_DATA), data, response);
      start = read_accepted + 1;
      refused_at = -1;
      for (longint edge_number = start + 4; edge_number >= start; edge_number--) begin
        if (core_pending_at(edge_number)) refused_at = edge_number;
      end
      if (read_overlap) fail("SNAP_DATA read met a write");
      if (refused_at >= 0 && (response !== RESP_SLVERR || read_answered != refused_at + 1)) begin
        fail($sformatf("SNAP_DATA read started at axi edge %0d, core reset pending from edge %0d: %s at edge %0d, expected SLVERR at %0d",
                       start, refused_at, response === RESP_OKAY ? "OKAY" : "SLVERR", read_answered, refused_at + 1));
      end
      if (refused_at < 0 && (response !== RESP_OKAY || read_answered != start + 5)) begin
        fail($sformatf("SNAP_DATA read started at axi edge %0d: %s at edge %0d, expected OKAY at %0d",
                       start, response === RESP_OKAY ? "OKAY" : "SLVERR", read_answered, start + 5));
      end
      if (frozen && response === RESP_OKAY && data !== expected) fail($sformatf("SNAP_DATA 0x%08h, expected 0x%08h", data, expected));
      outcomes[refused_at < 0 ? 5 : int'(refused_at - start)]++;
    endtask

    static task automatic test_busy_snap();
      logic [31:0] status;
      logic [31:0] golden;
      int code;
      int outcomes [6];
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      foreach (outcomes[index]) outcomes[index] = 0;

      // SNAP_DATA reads around the entry and the end of minimum core resets,
      // with the ring frozen and running, the pin falling in either core cycle
      // of an axi cycle
      reg_write(chain_reg(1, CH_SNAP_INDEX), 32'd77);
      wait_cycles(600);
      for (int frozen = 1; frozen >= 0; frozen--) begin
        reg_write(chain_reg(1, CH_CTRL), 32'(frozen) << 1);
        reg_read(chain_reg(1, CH_SNAP_DATA), golden);
        for (int offset = -14; offset <= 22; offset++) begin
          fork
            begin
              wait_cycles(offset < 0 ? 0 : offset);
              core_reset_pulse(16);
            end
            begin
              wait_cycles(offset < 0 ? -offset : 0);
              check_snap_read(1, frozen, golden, outcomes);
            end
          join
          wait_cycles(30 + frozen);
        end
        for (int offset = 6; offset <= 24; offset++) begin
          fork
            core_reset_pulse(16);
            begin
              wait_cycles(offset);
              check_snap_read(1, frozen, golden, outcomes);
            end
          join
          wait_cycles(20 + frozen);
          check_snap_read(1, frozen, golden, outcomes);
        end
      end

      note($sformatf("SNAP_DATA reads refused at their start edge and the four after it: %0d %0d %0d %0d %0d, answered OKAY: %0d",
                     outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5]));
      foreach (outcomes[index]) if (outcomes[index] == 0) fail("a SNAP_DATA outcome near a core reset never ran");

      // BUSY through an AUTO update boundary, a core reset in the next update,
      // and the end of AUTO
      observe_chain(0, 100);
      capture_config(0, 2048, 16, 32'd200000);
      set_source(0, 1'b1);
      estimator_config(4, 1, 'h80);
      wait_cycles(600);
      sb_hold[0] = 1'b1;
      irq_may |= EST_EVENTS | chain_events(0, UPDATE_EVENTS);
      reg_write(REG_EST_CTRL, 32'h0000_0002);
      reg_write(REG_EST_CMD, 32'h1);
      watch_busy(est_updates + 1, 1'b0, 0, status);
      auto_update(0, est_updates + 1);

      // SNAP_DATA beside the pairing reads of a capture
      wait_capturing(0);
      repeat (12) check_snap_read(0, 1'b0, 32'd0, outcomes);
      wait_collecting(0);
      fork
        core_reset_pulse(16);
        watch_busy(est_updates, 1'b0, EST_CANCELLED, status, 160);
      join
      access_after_reset("core reset in AUTO", chain_reg(0, CH_STATUS));
      wait_cycles(2 * DAC_LATENCY);
      release_held(0);
      irq_must |= (32'b1 << EV_EST_ERROR);
      irq_may |= chain_events(0, 6'b010000);
      watch_busy(est_updates + 1, 1'b0, 0, status);
      auto_update(0, est_updates + 1);
      reg_write(REG_EST_CTRL, 32'h0000_0000);
      watch_busy(est_updates + 1, 1'b1, 0, status);
      auto_update(0, est_updates + 1);
      wait_update(code, status);
      measured_last = status[15:8];
      release_auto(0);
      check_events("BUSY and SNAP_DATA");
    endtask

    // TEST: RESETS
    static task automatic axi_reset_pulse(int cycles, real phase = -1.0);
      if (phase < 0.0) @(negedge core_clk);
      else wait_phase(phase);
      axi_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      -> drive_pins;
      axi_fall_edge = axi_cycle;
      axi_fall_late = axi_clk === 1'b0;
      if (phase < 0.0) repeat (2 * cycles) @(negedge core_clk);
      else #(pulse_time(2 * cycles, phase, -1.0));
      axi_rst_n = 1'b1;
      -> drive_pins;
      axi_rise_edge = axi_cycle;
      axi_registers_reset();
      est_updates = 0;
      measured_last = '0;
      for (int chain = 0; chain < 2; chain++) begin
        bank_model[chain].set_source(1'b0);
        if (sb_hold[chain]) begin
          sb_hold[chain] = 1'b0;
          release_held(chain);
        end
      end
    endtask

    // Without a delay the pin falls at an fb_clk falling edge.
    static task automatic fb_reset_pulse(real length_ns, real delay_ns = -1.0);
      if (delay_ns < 0.0) @(negedge fb_clk);
      else #(delay_ns);
      fb_rst_n = 1'b0;
      -> drive_pins;
      #(length_ns);
      fb_rst_n = 1'b1;
      -> drive_pins;
    endtask

    // Every readable register against its reset value.
    static task automatic check_reset_state(string what, bit full);
      logic [31:0] value;
      int counts [8];
      for (int unsigned address = 0; address < 'h300; address += 4) begin
        if (is_mapped(address, order) && (address & 'hFC) != CH_SNAP_DATA) reg_read(address, value);
      end
      if (!full) return;
      for (int chain = 0; chain < 2; chain++) begin
        read_counts(chain, counts);
        foreach (counts[b]) if (counts[b] != 0) fail($sformatf("%s: chain %0d bin %0d count %0d", what, chain, b, counts[b]));
        reg_read(chain_reg(chain, CH_STATUS), value);
        if (value[15:4] !== 12'b0 || value[2:1] !== 2'b0) fail($sformatf("%s: chain %0d STATUS 0x%08h", what, chain, value));
        reg_read(chain_reg(chain, CH_SWAP_INDEX), value);
        if (value !== 32'b0) fail($sformatf("%s: chain %0d SWAP_INDEX %0d", what, chain, value));
      end
      reg_read(REG_EST_STATUS, value);
      if (value !== 32'b0) fail($sformatf("%s: EST_STATUS 0x%08h", what, value));
      reg_read(REG_RESET_STATUS, value);
      if (value !== 32'b0) fail($sformatf("%s: RESET_STATUS 0x%08h", what, value));
      if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
    endtask

    // Reads a core register until it answers OKAY, starting in the first
    // cycle after a reset ends.
    static task automatic access_after_reset(string what, int unsigned address);
      logic [31:0] value;
      logic [1:0] response;
      int tries;
      tries = 0;
      do begin
        reg_read_response(address, value, response);
        tries++;
      end while (response !== RESP_OKAY && tries < 20);
      if (response !== RESP_OKAY) fail($sformatf("%s: 0x%03h never answered OKAY", what, address));
    endtask

    // The handshake outputs follow the AXI logic's own reset exactly. The
    // ready outputs are low from axi edge 4 after the fall to edge 3 after
    // the rise, and BVALID and RVALID, which are registers, one edge later.
    static task automatic check_ready_in_reset();
      longint fall_edge;
      longint next_edge;
      bit rising;
      bit ready_low;
      bit valid_low;
      wait (axi_rst_n === 1'b0);
      fall_edge = axi_cycle;
      forever begin
        axi_sample_point();
        next_edge = axi_cycle + 1;
        rising = axi_rst_n === 1'b1;
        ready_low = next_edge >= fall_edge + 4 && (!rising || next_edge <= axi_rise_edge + 3);
        valid_low = next_edge >= fall_edge + 5 && (!rising || next_edge <= axi_rise_edge + 4);
        if (ready_low && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
          fail($sformatf("AXI ready outputs not low at axi edge %0d, %0d edges after the AXI reset pin fell", next_edge,
                         next_edge - fall_edge));
        end
        if (valid_low && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
          fail($sformatf("BVALID or RVALID not low at axi edge %0d, %0d edges after the AXI reset pin fell", next_edge,
                         next_edge - fall_edge));
        end
        if (!ready_low && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)) begin
          fail($sformatf("AWREADY or WREADY low at axi edge %0d, %0d edges after the AXI reset pin fell", next_edge,
                         next_edge - fall_edge));
        end
        if (rising && next_edge == axi_rise_edge + 4) break;
      end
    endtask

    // A shadow write or CMD.SWAP is accepted at the first axi edge after the
    // call, and axi_rst_n falls lead edges later at a random point of the
    // cycle. The write must take effect exactly when its request reaches the
    // chain, three edges after its start, no later than axi edge 1 after the
    // fall, or edge 2 when the pin falls in the second core cycle.
    static task automatic axi_reset_across_write(int chain, bit swap, int lead, int half);
      int unsigned address;
      logic [31:0] data;
      logic [31:0] value;
      int part;
      longint start;
      bit accepted;
      bit answered;
      bit landed;
      bit predicted_swap;
      logic [1:0] response;
      part = int'($urandom % (2 * (order + 1)));
      address = swap ? chain_reg(chain, CH_CMD) : chain_reg(chain, CH_SHADOW + 4 * part);
      data = 32'h1;
      if (!swap) begin
        do data = 32'(sext18(18'($urandom)));
        while (data[17:0] == bank_part(bank_model[chain].shadow, part / 2, part % 2));
      end
      predicted_swap = swap && !bank_model[chain].src_effective && bank_model[chain].complete()
                       && bank_model[chain].shadow !== bank_model[chain].active;
      if (predicted_swap) begin
        sb_next[chain] = bank_model[chain].shadow;
        sb_pending[chain] = 1'b1;
        sb_pending_valid[chain] = 0;
        sb_last_old[chain] = -1;
        sb_first_new[chain] = -1;
      end
      accepted = 1'b0;
      answered = 1'b0;
      start = -1;
      response = 2'bxx;
      axi_drive_point();
      s_axi_awaddr = 12'(address);
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      -> drive_pins;
      fork
        begin
          repeat (lead - 1) @(posedge axi_clk);
          axi_reset_pulse(4 + int'($urandom % 4), real'(half) + random_fraction());
        end
        begin
          while (axi_rst_n === 1'b1) begin
            axi_sample_point();
            if (axi_rst_n !== 1'b1) break;
            if (!accepted && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
              accepted = 1'b1;
              start = axi_cycle + 2;
            end
            if (!answered && s_axi_bvalid === 1'b1) begin
              answered = 1'b1;
              response = s_axi_bresp;
            end
            axi_drive_point();
            if (axi_rst_n !== 1'b1) break;
            s_axi_awvalid = !accepted;
            s_axi_wvalid = !accepted;
            s_axi_bready = !answered;
            -> drive_pins;
          end
        end
      join

      landed = accepted && start + 3 <= axi_fall_edge + (axi_fall_late ? 2 : 1);
      if (verbose) note($sformatf("%s started at axi edge %0d, AXI reset after edge %0d (%s): %s", swap ? "swap" : "shadow write",
                                  start, axi_fall_edge, axi_fall_late ? "late" : "early", landed ? "taken" : "lost"));
      if (answered && !landed) fail($sformatf("write to 0x%03h answered before an AXI reset that should have lost it", address));
      if (answered && response !== RESP_OKAY) fail($sformatf("write to 0x%03h answered %b before an AXI reset", address, response));
      if (landed) begin
        if (swap) void'(bank_model[chain].software_swap());
        else void'(bank_model[chain].software_write(part / 2, part % 2, data, 4'hF));
      end
      wait_cycles(2 * DAC_LATENCY + 4);
      if (predicted_swap) begin
        if (landed && sb_first_new[chain] < 0) begin
          fail($sformatf("chain %0d: swap started at axi edge %0d, before the AXI reset at %0d, never reached the DAC", chain,
                         start, axi_fall_edge));
        end
        if (!landed && sb_first_new[chain] >= 0) begin
          fail($sformatf("chain %0d: swap started at axi edge %0d was lost by the AXI reset at %0d, but the DAC switched at edge %0d",
                         chain, start, axi_fall_edge, sb_first_new[chain]));
        end
        sb_pending[chain] = 1'b0;
      end
      reg_read(chain_reg(chain, CH_SHADOW + 4 * part), value);
      reg_read(chain_reg(chain, CH_ACTIVE + 4 * part), value);
      reg_read(chain_reg(chain, CH_STATUS), value);
      check_events("AXI reset across a write");
      if (landed && predicted_swap) check_swap_index(chain);
      write_landed[landed][axi_fall_late]++;
    endtask

    // Feedback equal to the DAC output, so that with a zero active bank
    // every fit is zero and an estimator load writes zeros
    static task automatic observe_plain(int chain);
      observe[chain] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        image_re[chain][k] = 0.0;
        image_im[chain][k] = 0.0;
      end
      gain_re[chain] = 1.0;
      gain_im[chain] = 0.0;
      observe_delay[chain] = 100 - FEEDBACK_PATH;
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
    endtask

    // An estimator load of zeros over a nonzero software bank, cut by an
    // AXI reset the given number of axi cycles after the first part is read
    // back as loaded. The parts loaded must be the first ones in write
    // order, each whole, nothing may be swapped, and a software swap must
    // then be refused.
    static task automatic axi_reset_across_load(int chain, int delay);
      bank_t previous;
      bank_t shadow;
      bank_t active;
      logic [31:0] value;
      logic [1:0] response;
      int tries;
      int loaded;
      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
      capture_config(chain, 2048, 2, 32'd200000);
      estimator_config(4, 1, 'h80);
      previous = random_bank(1);
      for (int part = 0; part < 2 * (order + 1); part++) begin
        if (bank_part(previous, part / 2, part % 2) == 18'b0) previous = bank_set(previous, part / 2, part % 2, 18'h1);
      end
      load_shadow(chain, previous);
      set_source(chain, 1'b1);
      start_update(chain, 0);
      tries = 0;
      do begin
        reg_read_quiet(chain_reg(chain, CH_SHADOW), value, response);
        tries++;
      end while (value !== 32'b0 && tries < 3000);
      if (value !== 32'b0) fail($sformatf("chain %0d: the estimator never loaded the shadow bank", chain));
      repeat (delay) @(posedge axi_clk);
      axi_reset_pulse(4 + int'($urandom % 4), random_phase());

      read_bank(chain, CH_SHADOW, shadow);
      read_bank(chain, CH_ACTIVE, active);
      loaded = 0;
      while (loaded < 2 * (order + 1) && bank_part(shadow, loaded / 2, loaded % 2) == 18'b0) loaded++;
      for (int part = loaded; part < 2 * (order + 1); part++) begin
        if (bank_part(shadow, part / 2, part % 2) !== bank_part(previous, part / 2, part % 2)) begin
          fail($sformatf("chain %0d: after a load cut by an AXI reset, shadow part %0d is 0x%05h, neither zero nor the software value 0x%05h (%0d parts loaded)",
                         chain, part, bank_part(shadow, part / 2, part % 2), bank_part(previous, part / 2, part % 2), loaded));
        end
      end
      if (active !== bank_model[chain].active) fail($sformatf("chain %0d: a load cut by an AXI reset changed the active bank", chain));
      bank_model[chain].shadow = shadow;
      complete_known[chain] = 1'b1;
      reg_read(chain_reg(chain, CH_STATUS), value);
      reg_write(chain_reg(chain, CH_CMD), 32'h1);
      check_events("software swap after a cut load");
      clear_events();
      load_cut[loaded]++;
    endtask

    static task automatic test_resets();
      int code;
      int in_load;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] response;
      seed_resets();
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK);
        observe_chain(chain, 100);
        capture_config(chain, 2048, 2, 32'd200000);
      end
      estimator_config(8, 2, 'h80);
      software_swap(1, random_bank(1));
      reg_write(REG_IRQ_ENABLE, 32'h0003_3F3F);
      set_source(0, 1'b1);

      // core reset alone in mid-update
      start_update(0, 0);
      wait_collecting(0);
      // Long enough for the feedback of both chains to fill their FIFOs, were
      // the write sides not held in reset with the core.
      core_reset_pulse(300, random_phase());
      access_after_reset("core reset", chain_reg(1, CH_ACTIVE));
      wait_update(code, status);
      conclude_update(0, code, status);
      expect_code("core reset during the update", code, EST_CANCELLED);
      read_status(0, status);
      if (status[7:4] !== 4'(CAP_NONE)) fail($sformatf("CAPTURE_CODE %0d after a core reset", status[7:4]));
      reg_read(chain_reg(0, CH_LOOP_DELAY), value);
      check_events("core reset");
      wait_cycles(600);
      software_swap(1, random_bank(1));

      // AXI reset alone in mid-collection, with a read in flight
      start_update(0, 0);
      wait_collecting(0);
      axi_drive_point();
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
      -> drive_pins;
      fork
        axi_reset_pulse(8, random_phase());
        check_ready_in_reset();
      join
      reg_read(REG_ID, value);
      reg_read(REG_EST_STATUS, value);
      if (value !== 32'b0) fail($sformatf("EST_STATUS 0x%08h after an AXI reset", value));
      read_status(0, status);
      if (status[2:1] !== 2'b00 || status[16] !== 1'b0) fail($sformatf("chain 0 STATUS 0x%08h after an AXI reset", status));
      if (irq !== 1'b0) fail("irq high after an AXI reset");
      check_reset_state("AXI reset", 1'b0);

      // AXI reset across a shadow write or a swap in flight, at both halves
      // of the axi cycle
      for (int lead = 1; lead <= 6; lead++) begin
        for (int swap = 0; swap < 2; swap++) begin
          for (int half = 0; half < 2; half++) begin
            if (swap) load_shadow(1, random_bank(1));
            axi_reset_across_write(1, swap, lead, half);
          end
        end
      end
      for (int landed = 0; landed < 2; landed++) begin
        for (int late = 0; late < 2; late++) begin
          if (write_landed[landed][late] == 0) fail($sformatf("no write %s by an AXI reset in the %s core cycle", landed ? "taken" : "lost",
                                                              late ? "second" : "first"));
        end
      end

      // AXI reset across an estimator load. Only a read shows that the
      // load has begun, so the first parts are always loaded by then.
      observe_plain(0);
      for (int round = 0; round < 7; round++) axi_reset_across_load(0, round + int'($urandom % 2));
      axi_reset_across_load(0, 30);
      note($sformatf("estimator loads cut by an AXI reset, by parts loaded from 0: %p", load_cut));
      if (load_cut[2 * order + 2] == 0) fail("no AXI reset came after a whole estimator load");
      in_load = 0;
      for (int loaded = 1; loaded < 2 * order + 2; loaded++) in_load += load_cut[loaded] > 0;
      if (in_load < 2) fail($sformatf("AXI resets met an estimator load in progress at %0d points only", in_load));

      // feedback reset alone in mid-capture, with the settings that the AXI resets cleared
      observe_chain(0, 100);
      for (int chain = 0; chain < 2; chain++) begin
        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
        capture_config(chain, 2048, 2, 32'd200000);
      end
      set_source(0, 1'b1);
      start_update(0, 0);
      wait_capturing(0);
      fork
        fb_reset_pulse(8 * fb_period, random_fraction() * fb_period);
        begin
          wait (fb_rst_n === 1'b0);
          wait_cycles(8);
          reg_read_quiet(REG_RESET_STATUS, value, response);
          if (value[1] !== 1'b1) fail("RESET_STATUS[1] low during the feedback reset");
        end
      join
      read_status(1, status);
      wait_update(code, status);
      conclude_update(0, code, status);
      expect_code("feedback reset during the capture", code, EST_ABORTED);
      expect_capture(0, CAP_FB_RESET);
      run_update(0, 0, code, status);
      expect_code("update after the feedback reset", code, EST_UPDATED);
      check_events("feedback reset");

      // every reset together from a random start state
      start_update(1, 0);
      irq_may |= chain_events(0, 6'b010000) | chain_events(1, 6'b010000);
      wait_cycles(int'($urandom % 3000));
      fork
        begin
          wait_cycles(int'($urandom % 4));
          core_reset_pulse(16 + int'($urandom % 20), random_phase());
        end
        begin
          wait_cycles(int'($urandom % 4));
          axi_reset_pulse(4 + int'($urandom % 10), random_phase());
        end
        begin
          wait_cycles(int'($urandom % 4));
          fb_reset_pulse((4 + ($urandom % 10)) * fb_period, random_fraction() * fb_period);
        end
      join
      for (int chain = 0; chain < 2; chain++) bank_model[chain].core_reset(1'b0);
      irq_may |= chain_events(0, 6'b010000) | chain_events(1, 6'b010000) | EST_EVENTS;
      wait_cycles(40);
      check_reset_state("all resets", 1'b1);
    endtask

    // A C access of the given kind: 0 CMD.SWAP and 1 a shadow write on chain
    // 0, 2 a coefficient read and 3 a SNAP_DATA read on chain 1. Returns the
    // start edge for the boundary counts, or -1 for a SNAP_DATA read, whose
    // boundary lies one edge earlier, and for an access that met another.
    static task automatic core_access(int kind, output longint start);
      logic [31:0] value;
      case (kind)
        0: reg_write(chain_reg(0, CH_CMD), 32'h1);
        1: reg_write(chain_reg(0, CH_SHADOW + 4 * int'($urandom % (2 * (order + 1)))), 32'(sext18(18'($urandom))));
        2: reg_read(chain_reg(1, CH_ACTIVE + 4 * int'($urandom % (2 * (order + 1)))), value);
        default: reg_read(chain_reg(1, CH_SNAP_DATA), value);
      endcase
      if (kind < 2) start = write_overlap ? -1 : write_accepted + 1;
      else start = kind == 2 && !read_overlap ? read_accepted + 1 : -1;
    endtask

    // The three resets together at their minimum length, each at its own
    // random phase and offset, from a random state: traffic of a random kind
    // and density, feedback flowing on both chains, an update in progress on
    // one of them, software loading the other, and a C write in flight. The
    // estimator's chain has a zero active bank and plain feedback, so a swap
    // that the update may reach changes nothing at the DAC.
    static task automatic resets_from_random_state(int round);
      int chain;
      int other;
      int unsigned address;
      bank_t bank;
      bit predicted_swap;
      chain = int'($urandom % 2);
      other = 1 - chain;
      for (int c = 0; c < 2; c++) begin
        traffic(c, SOURCE_RANDOM + int'($urandom % 3));
        valid_percent[c] = 50 + int'($urandom % 51);
      end
      if (bank_model[chain].active !== bank_t'(0)) software_swap(chain, '0);
      observe_plain(chain);
      observe_chain(other, 100);
      capture_config(chain, 1536 + int'($urandom % 2561), 2, 32'd200000);
      estimator_config(4, 1 + int'($urandom % 4), 'h80);
      set_source(chain, 1'b1);
      start_update(chain, 0, $urandom % 2, $urandom % 2);
      bank = random_bank(1);
      for (int k = 0; k <= order; k++) begin
        if ($urandom % 4 != 0) reg_write(chain_reg(other, CH_SHADOW + 8 * k), 32'(sext18(bank.re[k])));
        if ($urandom % 4 != 0) reg_write(chain_reg(other, CH_SHADOW + 8 * k + 4), 32'(sext18(bank.im[k])));
      end
      wait_cycles(int'($urandom % 3000));

      address = $urandom % 2 ? chain_reg(other, CH_CMD) : chain_reg(other, CH_SHADOW + 4 * int'($urandom % (2 * (order + 1))));
      predicted_swap = (address & 'hFC) == CH_CMD && bank_model[other].complete()
                       && bank_model[other].shadow !== bank_model[other].active;
      if (predicted_swap) begin
        sb_next[other] = bank_model[other].shadow;
        sb_pending[other] = 1'b1;
        sb_pending_valid[other] = 0;
        sb_last_old[other] = -1;
        sb_first_new[other] = -1;
      end
      axi_drive_point();
      s_axi_awaddr = 12'(address);
      s_axi_awvalid = 1'b1;
      s_axi_wdata = (address & 'hFC) == CH_CMD ? 32'h1 : $urandom;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      -> drive_pins;
      fork
        begin
          wait_cycles(int'($urandom % 4));
          core_reset_pulse(16, random_phase());
        end
        begin
          wait_cycles(int'($urandom % 4));
          axi_reset_pulse(4, random_phase());
        end
        begin
          wait_cycles(int'($urandom % 4));
          fb_reset_pulse(4 * fb_period, random_fraction() * fb_period);
        end
      join
      for (int c = 0; c < 2; c++) bank_model[c].core_reset(1'b0);
      wait_cycles(30);
      check_reset_state($sformatf("minimum resets together, round %0d", round), 1'b1);
    endtask

    // TEST: MINIMUM RESETS
    static task automatic test_reset_min();
      int code;
      logic [31:0] status;
      logic [31:0] value;
      longint start;
      int edge_number;
      int boundary;
      int late;
      int hits [2][2][2];                      // fall or rise, early or late, before or at the boundary
      seed_resets();
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      software_swap(0, random_bank(1));

      // each reset alone at the minimum length
      core_reset_pulse(16, random_phase());
      access_after_reset("minimum core reset", chain_reg(0, CH_ACTIVE));
      software_swap(1, random_bank(1));
      reg_write(chain_reg(1, CH_LOOP_DELAY), 32'd333);
      reg_write(REG_EST_CFG, 32'h0011_0203);
      axi_reset_pulse(4, random_phase());
      reg_read(REG_EST_CFG, value);
      reg_read(chain_reg(1, CH_LOOP_DELAY), value);
      fb_reset_pulse(4 * fb_period, random_fraction() * fb_period);
      wait_cycles(30);
      reg_read(REG_RESET_STATUS, value);

      // all together at the minimum length, from a random state
      for (int round = 0; round < 4; round++) resets_from_random_state(round);
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);

      // A C access of each kind in every core cycle around the assertion of
      // a core reset, with the pin falling at a random point of either core
      // cycle of the axi cycle
      for (int pin = 0; pin < 2; pin++) begin
        for (int half = 0; half < 2; half++) hits[pin][half] = '{0, 0};
      end
      for (int offset = -6; offset <= 16; offset++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int half = 0; half < 2; half++) begin
            if (kind == 0) begin
              load_shadow(0, random_bank(1));
              wait_cycles(30);
            end
            fork
              begin
                wait_cycles(offset < 0 ? 0 : offset);
                core_reset_pulse(16, real'(half) + random_fraction());
              end
              begin
                wait_cycles(offset < 0 ? -offset : 0);
                core_access(kind, start);
              end
            join
            if (start >= 0) begin
              edge_number = int'(start - core_fall_axi[core_fall_axi.size() - 1]);
              late = int'(core_fall[core_fall.size() - 1] % 2);
              if (edge_number == 0 || edge_number == 1) hits[0][late][edge_number] += 1;
            end
            wait_cycles(40);
            clear_events();
          end
        end
      end

      // the same around the release, with the pin rising at a random point
      // of either core cycle
      for (int offset = -4; offset <= 16; offset++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int half = 0; half < 2; half++) begin
            fork
              core_reset_pulse(16, random_phase(), real'(half) + random_fraction());
              begin
                wait_cycles(16 + offset);
                core_access(kind, start);
              end
            join
            if (start >= 0) begin
              late = int'(core_rise_late[core_rise_late.size() - 1]);
              boundary = late ? 7 : 6;
              edge_number = int'(start - core_rise_axi[core_rise_axi.size() - 1]);
              if (edge_number == boundary - 1 || edge_number == boundary) hits[1][late][edge_number - boundary + 1] += 1;
            end
            wait_cycles(20);
            reg_read(chain_reg(0, CH_SHADOW), value);
            reg_read(chain_reg(0, CH_STATUS), value);
            clear_events();
          end
        end
      end
      for (int pin = 0; pin < 2; pin++) begin
        for (int half = 0; half < 2; half++) begin
          for (int side = 0; side < 2; side++) begin
            if (hits[pin][half][side] == 0) begin
              fail($sformatf("no C access started %s the %s edge of a core reset %s in the %s core cycle", side ? "at" : "just before",
                             pin ? "first normal" : "first refused", pin ? "release" : "assertion", half ? "second" : "first"));
            end
          end
        end
      end

      // a feedback reset at random points of a word's way to the core, then a capture
      for (int round = 0; round < 8; round++) begin
        fb_reset_pulse(4 * fb_period, (real'(round) + random_fraction()) * fb_period / 8.0);
        wait_cycles(int'($urandom % 7));
      end
      observe_chain(0, 100);
      capture_config(0, 2048, 2, 32'd200000);
      estimator_config(8, 2, 'h80);
      set_source(0, 1'b1);
      run_update(0, 0, code, status);
      expect_code("update after feedback resets", code, EST_UPDATED);
      check_events("minimum resets");
    endtask

    // TEST: LONE CORE RESET
    // A core reset after an update that reached its swap, with the estimator or
    // software as source, must leave IRQ_STATUS exactly as it was.
    static task automatic test_reset_lone();
      int code;
      logic [31:0] status;
      logic [31:0] value;
      logic [1:0] response;
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK);
        observe_chain(chain, 100);
        capture_config(chain, 2048, 2, 32'd200000);
      end
      estimator_config(8, 2, 'h80);
      reg_write(REG_IRQ_ENABLE, 32'h0003_3F3F);

      for (int chain = 0; chain < 2; chain++) begin
        for (int source = 1; source >= 0; source--) begin
          set_source(chain, 1'b1);
          run_update(chain, 0, code, status);
          expect_code($sformatf("chain %0d update before the core reset", chain), code, EST_UPDATED);
          if (source == 0) set_source(chain, 1'b0);
          clear_events();
          reg_read_quiet(REG_IRQ_STATUS, value, response);
          if (value !== 32'b0) fail($sformatf("chain %0d SRC %0d: IRQ_STATUS 0x%08h after clearing", chain, source, value));

          core_reset_pulse(16);
          access_after_reset("lone core reset", chain_reg(chain, CH_STATUS));
          wait_cycles(40);
          reg_read_quiet(REG_IRQ_STATUS, value, response);
          if (value !== 32'b0 || irq !== 1'b0) begin
            fail($sformatf("chain %0d SRC %0d: IRQ_STATUS 0x%08h and irq %b after a lone core reset, expected 0 and 0",
                           chain, source, value, irq));
          end
          read_status(chain, status);
          if (status[7:4] !== 4'(CAP_NONE) || status[2:1] !== 2'b00) begin
            fail($sformatf("chain %0d SRC %0d: STATUS 0x%08h after a lone core reset", chain, source, status));
          end
          clear_events();
        end
      end
    endtask

    // TEST: SHORT CORE RESETS
    // A core_rst_n pulse of 2 to 9 core cycles in mid-capture, with feedback
    // flowing, must act as a core reset of the minimum length: the bank is
    // cleared, the capture and the update end, and the FIFO serves the next
    // capture as before.
    static task automatic core_reset_short(int cycles);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      -> drive_pins;
      core_fall.push_back(core_cycle);
      core_fall_axi.push_back(axi_cycle);
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1'b1;
      -> drive_pins;

      // the outputs and the registers are judged as after a pulse of the minimum length
      repeat (16 - cycles) @(negedge core_clk);
      core_rise.push_back(core_cycle);
      core_rise_axi.push_back(axi_cycle);
      core_rise_late.push_back(axi_clk === 1'b0);
      index_origin = -1;
      for (int chain = 0; chain < 2; chain++) begin
        bank_model[chain].core_reset(axi_register[chain_reg(chain, CH_CTRL)][0]);
      end
    endtask

    // One capture of a single-bin stimulus: its code, bin counts and lag.
    localparam int PROBE_LENGTH = 1152;

    static task automatic probe_capture(int chain, output int counts [8], output logic [31:0] chain_status);
      int code;
      logic [31:0] status;
      run_update(chain, 0, code, status);
      expect_code($sformatf("chain %0d probe update", chain), code, EST_FEW_BINS);
      read_status(chain, chain_status);
      if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("chain %0d: probe capture ended with code %0d", chain, chain_status[7:4]));
      read_counts(chain, counts);
      if (verbose) note($sformatf("chain %0d probe: STATUS 0x%08h, counts %p", chain, chain_status, counts));
    endtask

    // LAG itself moves by a few samples from capture to capture (Capture, Lag
    // search), so only an interior peak is required of it.
    static task automatic compare_probe(string what, int chain, int counts [8], logic [31:0] chain_status,
                                        int base_counts [8], logic [31:0] base_status);
      if (counts != base_counts) begin
        fail($sformatf("%s: chain %0d bin counts %p, undisturbed %p", what, chain, counts, base_counts));
      end
      if (chain_status[8] !== 1'b0 || base_status[8] !== 1'b0) begin
        fail($sformatf("%s: chain %0d LAG_NONE %b, undisturbed %b", what, chain, chain_status[8], base_status[8]));
      end
    endtask

    // Levels of bin 1 alone, over a 2:1 range of magnitude for the lag search,
    // and a capture long enough for one lag window and some pairs.
    static task automatic probe_setup();
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK, 520, 1015);
        observe_chain(chain, 100);
        capture_config(chain, PROBE_LENGTH, 4, 32'd20000);
      end
      estimator_config(8, 1, 'h80);
    endtask

    static task automatic check_irq_exact(string what, logic [31:0] expected);
      logic [31:0] value;
      logic [1:0] response;
      reg_read_quiet(REG_IRQ_STATUS, value, response);
      if (value !== expected) fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x%08h", what, value, expected));
    endtask

    static task automatic test_reset_short();
      int code;
      int chain;
      logic [31:0] status;
      bank_t active;
      int counts [8];
      int base_counts [2][8];
      logic [31:0] base_status [2];
      probe_setup();
      for (chain = 0; chain < 2; chain++) probe_capture(chain, base_counts[chain], base_status[chain]);
      capture_config(0, 2048, 2, 32'd20000);
      capture_config(1, 2048, 2, 32'd20000);

      for (int cycles = 2; cycles <= 9; cycles++) begin
        chain = cycles % 2;
        software_swap(chain, random_bank(1));
        clear_events();
        start_update(chain, 0);
        wait_capturing(chain);
        wait_cycles(int'($urandom % 200));
        core_reset_short(cycles);
        wait_update(code, status);
        conclude_update(chain, code, status);
        expect_code($sformatf("%0d-cycle core reset during the capture", cycles), code, EST_CANCELLED);
        check_irq_exact($sformatf("%0d-cycle core reset", cycles), 32'b1 << EV_EST_ERROR);
        read_bank(chain, CH_ACTIVE, active);
        read_status(chain, status);
        if (active !== '0 || status[7:4] !== 4'(CAP_NONE)) begin
          fail($sformatf("%0d-cycle core reset: chain %0d kept its active bank (%s) or CAPTURE_CODE %0d", cycles, chain,
                         active === '0 ? "cleared" : "kept", status[7:4]));
        end
        note($sformatf("%0d-cycle core reset: update code %0d, active bank %s, CAPTURE_CODE %0d", cycles, code,
                       active === '0 ? "cleared" : "kept", status[7:4]));
        clear_events();
      end

      for (chain = 0; chain < 2; chain++) capture_config(chain, PROBE_LENGTH, 4, 32'd20000);
      for (chain = 0; chain < 2; chain++) begin
        logic [31:0] chain_status;
        probe_capture(chain, counts, chain_status);
        compare_probe("after short core resets", chain, counts, chain_status, base_counts[chain], base_status[chain]);
      end
    endtask

    // Drops core resets that ended long ago, which no output or access can meet any
    // more, so that a sweep of hundreds of resets does not slow every check.
    static function automatic void forget_past_resets();
      while (core_rise.size() > 1 && core_rise_axi.size() > 1 && core_rise[0] + 64 < core_cycle) begin
        void'(core_fall.pop_front());
        void'(core_rise.pop_front());
        void'(core_fall_axi.pop_front());
        void'(core_rise_axi.pop_front());
        void'(core_rise_late.pop_front());
      end
    endfunction

    // TEST: RESETS ACROSS THE FEEDBACK FIFO
    // fb_rst_n, then core_rst_n, at the minimum length while feedback flows.
    // The wait before each pulse grows by a quarter of an fb_clk cycle, and
    // the write pointer moves by at most one word a cycle, so the pulses meet
    // every pointer position at several core phases. Neither reset may raise
    // an event, and the next capture must equal an undisturbed one.
    static task automatic test_fb_sweep();
      int counts [8];
      int base_counts [2][8];
      logic [31:0] base_status [2];
      logic [31:0] status;
      probe_setup();
      for (int chain = 0; chain < 2; chain++) probe_capture(chain, base_counts[chain], base_status[chain]);
      clear_events();

      for (int step = 0; step < 4 * 144; step++) begin
        repeat (step / 4) @(negedge fb_clk);
        #((step % 4) * fb_period / 4.0 + ((step * 5) % 16) * core_period / 16.0);
        fb_rst_n = 1'b0;
        -> drive_pins;
        #(4 * fb_period);
        fb_rst_n = 1'b1;
        -> drive_pins;
      end
      wait_cycles(40);
      check_irq_exact("feedback reset sweep", 32'b0);
      for (int chain = 0; chain < 2; chain++) begin
        read_status(chain, status);
        if (status[7:4] !== 4'(CAP_DONE)) fail($sformatf("feedback reset sweep: chain %0d CAPTURE_CODE %0d", chain, status[7:4]));
        probe_capture(chain, counts, status);
        compare_probe("after the feedback reset sweep", chain, counts, status, base_counts[chain], base_status[chain]);
      end
      clear_events();

      for (int step = 0; step < 4 * 144; step++) begin
        repeat (step / 4) @(negedge fb_clk);
        #((step % 4) * fb_period / 4.0);
        core_reset_pulse(16);
        forget_past_resets();
      end
      wait_cycles(40);
      check_irq_exact("core reset sweep", 32'b0);
      for (int chain = 0; chain < 2; chain++) begin
        read_status(chain, status);
        if (status[7:4] !== 4'(CAP_NONE)) fail($sformatf("core reset sweep: chain %0d CAPTURE_CODE %0d", chain, status[7:4]));
        probe_capture(chain, counts, status);
        compare_probe("after the core reset sweep", chain, counts, status, base_counts[chain], base_status[chain]);
      end
    endtask

    // TEST: CAPTURE AFTER A FEEDBACK RESET
    // A capture requested in each core cycle from 8 cycles before a minimum
    // fb_rst_n pulse to 19 cycles after it falls either ends with code 2 or
    // completes like an undisturbed capture.
    static task automatic test_fb_restart();
      int code;
      int counts [8];
      int base_counts [8];
      logic [31:0] base_status;
      logic [31:0] status;
      logic [31:0] chain_status;
      int aborted;
      probe_setup();
      probe_capture(0, base_counts, base_status);
      aborted = 0;
      for (int step = 4; step < 32; step++) begin
        clear_events();
        reg_write(REG_EST_CTRL, 32'h0);
        update_events = (EST_EVENTS | chain_events(0, UPDATE_EVENTS)) & ~irq_may;
        irq_may |= update_events;
        sb_hold[0] = 1'b1;
        fork
          begin
            wait_cycles(step < 12 ? 12 - step : 0);
            @(negedge core_clk);
            fb_rst_n = 1'b0;
            -> drive_pins;
            #(4 * fb_period);
            fb_rst_n = 1'b1;
            -> drive_pins;
          end
          begin
            wait_cycles(step > 12 ? step - 12 : 0);
            reg_write(REG_EST_CMD, 32'h1);
          end
        join
        update_start = last_response_cycle;
        wait_update(code, status);
        conclude_update(0, code, status);
        read_status(0, chain_status);
        if (code == EST_ABORTED) begin
          aborted++;
          if (chain_status[7:4] !== 4'(CAP_FB_RESET)) fail($sformatf("request at step %0d around a feedback reset: CAPTURE_CODE %0d", step, chain_status[7:4]));
          check_irq_exact($sformatf("request at step %0d around a feedback reset", step), (32'b1 << EV_EST_ERROR) | (32'b1 << EV_CAPTURE_ABORT));
        end else begin
          expect_code($sformatf("request at step %0d around a feedback reset", step), code, EST_FEW_BINS);
          if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("request at step %0d around a feedback reset: CAPTURE_CODE %0d", step, chain_status[7:4]));
          read_counts(0, counts);
          compare_probe($sformatf("request at step %0d around a feedback reset", step), 0, counts, chain_status, base_counts, base_status);
        end
      end
      note($sformatf("%0d of 28 captures requested around a feedback reset were aborted, the rest completed", aborted));
      if (aborted == 0 || aborted == 28) fail("the requests did not straddle the end of the feedback reset");
    endtask

    // TEST: AXI
    static task automatic test_axi();
      logic [31:0] value;
      logic [31:0] written;
      logic [1:0] response;
      int unsigned address;
      int unsigned offsets [$];
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_RANDOM);

      // AW before W, W before AW, slow response acceptance
      for (int delay = 1; delay <= 3; delay++) begin
        reg_write(REG_IRQ_ENABLE, $urandom, 4'hF, 0, delay, 0);
        reg_read(REG_IRQ_ENABLE, value, delay);
        reg_write(chain_reg(1, CH_LAG_MIN_ENERGY), $urandom, 4'hF, delay, 0, delay);
        reg_read(chain_reg(1, CH_LAG_MIN_ENERGY), value);
      end

      // every read-write register, with random strobes and address bits [1:0]
      offsets = '{REG_IRQ_ENABLE, REG_EST_CTRL, REG_EST_CFG, REG_EST_COND};
      for (int chain = 0; chain < 2; chain++) begin
        offsets.push_back(chain_reg(chain, CH_CTRL));
        offsets.push_back(chain_reg(chain, CH_LOOP_DELAY));
        offsets.push_back(chain_reg(chain, CH_CAPTURE_CFG));
        offsets.push_back(chain_reg(chain, CH_LAG_MIN_ENERGY));
        offsets.push_back(chain_reg(chain, CH_SNAP_INDEX));
        for (int k = 0; k <= order; k++) begin
          offsets.push_back(chain_reg(chain, CH_SHADOW + 8 * k));
          offsets.push_back(chain_reg(chain, CH_SHADOW + 8 * k + 4));
        end
      end
      for (int round = 0; round < 3; round++) begin
        foreach (offsets[index]) begin
          reg_write(offsets[index] | ($urandom % 4), $urandom, round == 0 ? 4'hF : 4'($urandom));
        end
        foreach (offsets[index]) reg_read(offsets[index] | ($urandom % 4), value);
      end
      reg_write(chain_reg(0, CH_CTRL), 32'h0);
      reg_write(chain_reg(1, CH_CTRL), 32'h0);
      reg_write(chain_reg(1, CH_CTRL), 32'h3, 4'b1110);
      reg_read(chain_reg(1, CH_CTRL), value);
      reg_write(REG_EST_CTRL, 32'h0);

      // read-only and write-only registers
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_read(REG_ID, value);
      reg_write(REG_EST_STATUS, 32'hFFFF_FFFF);
      reg_read(REG_EST_STATUS, value);
      if (value !== 32'b0) fail($sformatf("EST_STATUS 0x%08h after a write", value));
      reg_read(REG_EST_CMD, value);
      reg_read(chain_reg(0, CH_CMD), value);
      reg_write(chain_reg(0, CH_ACTIVE), 32'h1_2345);
      reg_read(chain_reg(0, CH_ACTIVE), value);
      reg_write(chain_reg(1, CH_SWAP_INDEX), 32'h1234);
      reg_read(chain_reg(1, CH_SWAP_INDEX), value);

      // unmapped addresses
      for (int index = 0; index < 40; index++) begin
        do address = $urandom % 4096; while (is_mapped(address, order));
        if (index % 2 == 0) reg_write(address, $urandom);
        else reg_read(address, value);
      end
      for (int k = order + 1; k <= 7; k++) begin
        reg_write(chain_reg(0, CH_SHADOW + 8 * k), 32'h1);
        reg_read(chain_reg(1, CH_ACTIVE + 8 * k + 4), value);
      end

      // a read and a write of one register in one cycle: the write first
      for (int round = 0; round < 4; round++) begin
        written = $urandom;
        address = round < 2 ? REG_EST_COND : chain_reg(round % 2, CH_SHADOW + 4);
        fork
          reg_write(address, written);
          begin
            reg_read_quiet(address, value, response);
            if (response !== RESP_OKAY || value !== (round < 2 ? written & 32'hFFFF : 32'(sext18(written[17:0])))) begin
              fail($sformatf("read beside a write of 0x%03h: 0x%08h", address, value));
            end
          end
        join
      end

      // back-to-back accesses
      for (int index = 0; index < 8; index++) reg_write(chain_reg(index % 2, CH_LOOP_DELAY), 32'(index * 50));
      for (int index = 0; index < 8; index++) reg_read(chain_reg(index % 2, CH_LOOP_DELAY), value);

      // IRQ_STATUS clears by byte, and irq follows status and enable
      reg_write(REG_IRQ_ENABLE, 32'h0);
      clear_events();
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      reg_write(chain_reg(1, CH_CMD), 32'h1);
      reg_read(REG_IRQ_STATUS, value);
      if (value[9] !== 1'b1) fail("SWAP_REFUSED of chain 1 not set after a second swap");
      if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, 32'h0000_0200);
      axi_sample_point();
      if (irq !== 1'b1) fail("irq low with SWAP_REFUSED of chain 1 pending and enabled");
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1101);
      axi_sample_point();
      if (irq !== 1'b1) fail("irq fell after a clear of the other bytes");
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0010);
      axi_sample_point();
      if (irq !== 1'b0) fail("irq high after SWAP_REFUSED was cleared");
      reg_read(REG_IRQ_STATUS, value);

      // command bits act only in strobed bytes
      load_shadow(0, random_bank(1));
      reg_write(chain_reg(0, CH_CMD), 32'h1, 4'b1110);
      read_status(0, value);
      reg_write(chain_reg(0, CH_CMD), 32'h1, 4'b0001);
      check_swap_index(0);
      reg_write(REG_EST_CMD, 32'h1, 4'b0000);
      reg_read(REG_EST_STATUS, value);
      if (value[0] !== 1'b0) fail("EST_CMD without strobes started the estimator");

      // ready and valid low while the AXI logic is in reset
      axi_drive_point();
      s_axi_awaddr = REG_IRQ_ENABLE;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'h1;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
      -> drive_pins;
      @(negedge core_clk);
      axi_rst_n = 1'b0;
      -> drive_pins;
      repeat (5) axi_sample_point();
      repeat (6) begin
        axi_sample_point();
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("AXI handshake outputs not low while the AXI logic is in reset");
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      axi_rst_n = 1'b1;
      -> drive_pins;
      axi_registers_reset();
      for (int chain = 0; chain < 2; chain++) bank_model[chain].set_source(1'b0);
      reg_read(REG_IRQ_ENABLE, value);
      check_events("AXI");
    endtask

    // TEST: SURVIVORS
    // Timing of the estimator to the cycle, and an AXI reset on each cycle
    // around the start of a collection.

    // START at a fixed phase of the period that the pattern, core_clk and
    // fb_clk share, so that updates on the same stimulus repeat exactly.
    static task automatic start_aligned(int chain, int period, int residue);
      reg_write(REG_EST_CTRL, 32'(chain));
      update_events = (EST_EVENTS | chain_events(chain, UPDATE_EVENTS)) & ~irq_may;
      irq_may |= update_events;
      sb_hold[chain] = 1'b1;
      do @(negedge core_clk); while (axi_clk !== 1'b0 || core_cycle % period != residue);
      irq_rise_cycle = -1;
      reg_write(REG_EST_CMD, 32'h1);
      update_start = last_response_cycle;
    endtask

    // Axi_clk cycles from the START response to the edge that raised irq.
    static function automatic int irq_delay();
      if (irq_rise_cycle < update_start) return -1;
      return int'((irq_rise_cycle - 1 - update_start) / 2);
    endfunction

    // 120 samples of bins 2 to 6 at scattered angles, the same in every run,
    // repeated. The envelope changes at every sample, so that the lag search
    // has one clear peak.
    static task automatic periodic_levels(int chain);
      int unsigned state;
      state = 32'd12345;
      pattern[chain].delete();
      for (int index = 0; index < 120; index++) begin
        state = state * 32'd1103515245 + 32'd12345;
        pattern[chain].push_back(polar_sample(1024 + int'((state >> 8) % 2560), real'((state >> 20) % 360) * 0.017453292519943295));
      end
      traffic(chain, SOURCE_PATTERN);
    endtask

    static task automatic survivor_setup(int chain, int length);
      capture_config(chain, length, 2, 32'd200000);
      estimator_config(8, 1, 'h80);
    endtask

    // A capture of one sample leaves every bin empty. The estimator spends
    // eight axi_clk cycles on each empty bin and twelve more on the fit, so
    // with feedback in every slot EST_ERROR reaches irq 80 or 81 cycles after
    // the START response. The spread is the wait for the first feedback word.
    static task automatic empty_bin_timing();
      int code;
      logic [31:0] status;
      int delay;
      longint ready_wait;
      traffic(0, SOURCE_DISK);
      survivor_setup(0, 1);
      flood[0] = 1'b1;
      reg_write(REG_IRQ_ENABLE, 32'b1 << EV_EST_ERROR);
      ready_wait = core_cycle + 2000;
      do read_status(0, status); while (status[3] !== 1'b1 && core_cycle < ready_wait);
      for (int round = 0; round < 4; round++) begin
        clear_events();
        start_aligned(0, 30, 1 + 8 * round);
        wait_update(code, status);
        delay = irq_delay();
        conclude_update(0, code, status);
        note($sformatf("update with every bin empty: EST_ERROR %0d axi_clk cycles after START", delay));
        expect_code("capture of one sample", code, EST_FEW_BINS);
        if (delay != 80 && delay != 81) begin
          fail($sformatf("update with every bin empty: EST_ERROR after %0d axi_clk cycles, expected 80 or 81", delay));
        end
      end
      flood[0] = 1'b0;
    endtask

    // The load takes the same time in every update, also in the first one
    // after a reset. With software selected the estimator's writes are
    // dropped, so the bank and with it the feedback stay as they were, and
    // updates on the periodic stimulus must drop their first write at the
    // same cycle.
    static task automatic first_write_timing();
      int code;
      logic [31:0] status;
      int delay [3];
      periodic_levels(0);
      fixed_slots[0] = 1'b1;
      for (int round = 0; round < 3; round++) begin
        if (round == 2) axi_reset_pulse(4);
        observe_chain(0, 100);
        survivor_setup(0, 1536);
        reg_write(REG_IRQ_ENABLE, 32'b1 << EV_DROPPED_EST);
        wait_cycles(300);
        clear_events();
        start_aligned(0, 120, 1);
        wait_update(code, status);
        delay[round] = irq_delay();
        conclude_update(0, code, status);
        irq_must |= chain_events(0, 6'b001000);
        expect_code("update with software selected", code, EST_REFUSED);
        note($sformatf("first dropped shadow write %0d axi_clk cycles after START", delay[round]));
      end
      if (delay[0] < 0 || delay[1] != delay[0] || delay[2] != delay[0]) begin
        fail($sformatf("first shadow write after %0d, %0d and %0d cycles on one stimulus (after the reset at the start, again, after an AXI reset)",
                       delay[0], delay[1], delay[2]));
      end
      fixed_slots[0] = 1'b0;
    endtask

    // START is written and the AXI reset pin falls a number of core cycles
    // after the write was accepted. The write's response may be lost in the reset.
    static task automatic start_then_axi_reset(int chain, int offset);
      reg_write(REG_EST_CTRL, 32'(chain));
      axi_drive_point();
      s_axi_awaddr = REG_EST_CMD;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'h1;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
      -> drive_pins;
      do axi_sample_point(); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
      @(posedge axi_clk);
      #0.01;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      -> drive_pins;
      repeat (offset) @(negedge core_clk);
      axi_reset_pulse(4);
    endtask

    // The AXI reset is swept across the start of a collection on chain 1. A
    // collection that it meets before the start is never taken, and the bins
    // keep their pairs. One that it meets in the start cycle is abandoned
    // before its capture begins, so the bins are cleared and LAG and LAG_NONE
    // keep the last capture's values. A later one ends a capture before any
    // lag window, which leaves LAG 0 with LAG_NONE set.
    static task automatic abandoned_start();
      int code;
      logic [31:0] status;
      logic [31:0] events;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] counts_before;
      logic [4:0] lag_before;
      logic [4:0] lag_seen;
      int taken;
      int untaken;
      int delay;
      traffic(1, SOURCE_DISK);
      observe_chain(1, 100);
      survivor_setup(1, 2048);
      delay = 98;
      do begin
        reg_write(chain_reg(1, CH_LOOP_DELAY), 32'(delay));
        run_update(1, 0, code, status);
        expect_code("chain 1 update with software selected", code, EST_REFUSED);
        read_status(1, status);
        lag_before = {status[15:12], status[8]};
        delay -= 2;
      end while (lag_before == 5'b0 && delay > 90);
      reg_read(chain_reg(1, CH_BIN_COUNT_LO), low);
      reg_read(chain_reg(1, CH_BIN_COUNT_HI), high);
      counts_before = {high, low};
      if (status[7:4] !== 4'(CAP_DONE) || counts_before == '0 || lag_before == 5'b0) begin
        fail($sformatf("chain 1: no capture with pairs and a nonzero LAG or LAG_NONE to start from, STATUS 0x%08h", status));
        return;
      end

      taken = 0;
      untaken = 0;
      for (int offset = 0; offset <= 10; offset++) begin
        start_then_axi_reset(1, offset);
        wait_cycles(40);
        reg_read(REG_IRQ_STATUS, events);
        read_status(1, status);
        lag_seen = {status[15:12], status[8]};
        reg_read(chain_reg(1, CH_BIN_COUNT_LO), low);
        reg_read(chain_reg(1, CH_BIN_COUNT_HI), high);
        if (status[7:4] !== 4'(CAP_DONE) || status[2:1] !== 2'b00) begin
          fail($sformatf("AXI reset %0d cycles after START: chain 1 STATUS 0x%08h", offset, status));
        end
        if ({high, low} === counts_before && taken == 0) begin
          untaken++;
          if (lag_seen !== lag_before) fail($sformatf("AXI reset %0d cycles after START, collection not taken: LAG and LAG_NONE %b, before %b", offset, lag_seen, lag_before));
        end else if ({high, low} !== 64'b0) begin
          fail($sformatf("AXI reset %0d cycles after START: bin counts 0x%016h", offset, {high, low}));
        end else if (taken == 0) begin
          taken++;
          if (lag_seen !== lag_before) fail($sformatf("AXI reset on the cycle the collection starts: LAG and LAG_NONE %b, before %b", lag_seen, lag_before));
        end else begin
          taken++;
          if (lag_seen !== 5'b00001) fail($sformatf("AXI reset %0d cycles after START, capture abandoned: LAG and LAG_NONE %b, expected LAG 0 with LAG_NONE", offset, lag_seen));
        end
      end
      if (untaken == 0 || taken < 3) fail($sformatf("AXI reset sweep: %0d offsets before the collection and %0d after, none may be missing", untaken, taken));
    endtask

    static task automatic test_survivors();
      empty_bin_timing();
      first_write_timing();
      abandoned_start();
      check_events("survivors");
    endtask

    // TEST: FEEDBACK STALL
    // The observation path stops in mid-capture on chain 0. The capture must
    // wait with CAPTURE_BUSY high, both with an empty packer and with a lone
    // sample held in it, so a single sample is sent between the two checks.
    // A packer that wrote a word on an empty beat would keep feeding the
    // capture, which would then end within the wait.
    static task automatic test_fb_stall();
      int code;
      logic [31:0] status;
      traffic(0, SOURCE_DISK);
      observe_chain(0, 100);
      capture_config(0, 2048, 2, 32'd200000);
      estimator_config(8, 1, 'h80);
      start_update(0, 0);
      wait_capturing(0);
      observe[0] = 1'b0;

      for (int lone = 0; lone < 2; lone++) begin
        wait_cycles(2500);
        read_status(0, status);
        if (status[2:1] !== 2'b11) begin
          fail($sformatf("feedback stopped in mid-capture, %0d lone samples sent since: chain 0 STATUS 0x%08h, capture should still wait",
                         lone, status));
        end
        slot_queue[0].push_back(32'h0400_0400);
      end

      reg_write(REG_EST_CMD, 32'h2);
      wait_update(code, status);
      conclude_update(0, code, status);
      expect_code("stop of a stalled capture", code, EST_STOPPED);
      observe[0] = 1'b1;
    endtask

    // TEST: LONG FEEDBACK RESET
    // Feedback in every slot through a feedback reset of 200 fb_clk cycles,
    // three times the FIFO's depth, with no capture running. The samples must
    // be dropped in reset, so no OVERFLOW is raised, also once the reset ends.
    static task automatic test_fb_reset_long();
      for (int chain = 0; chain < 2; chain++) begin
        traffic(chain, SOURCE_DISK);
        flood[chain] = 1'b1;
      end
      wait_cycles(100);
      clear_events();
      fb_reset_pulse(200 * fb_period);
      wait_cycles(200);
      check_irq_exact("feedback in every slot through a long feedback reset", 32'b0);
      for (int chain = 0; chain < 2; chain++) flood[chain] = 1'b0;
    endtask

    // TEST: CORE RESET RELEASE EDGE
    // A C register read starts one axi edge before, and at, the edge from which RESET_STATUS[0]
    // is clear: edge 6 when core_rst_n rises in the first core cycle of an axi cycle, edge 7 when
    // it rises in the second. The first must answer SLVERR and the second OKAY. The pin changes
    // at core falling edges, away from any clock edge. It is driven here rather than through
    // core_reset_pulse, with both sources idle, so that the test keeps to its own edge count.
    static task automatic test_release_edge();
      logic [31:0] value;
      logic [1:0] response;
      longint rise_edge;
      longint start_edge;
      int clear_after;
      for (int late = 0; late < 2; late++) begin
        clear_after = late ? 7 : 6;
        for (int ahead = 1; ahead >= 0; ahead--) begin
          wait_cycles(40);
          core_rst_n = 1'b0;
          -> drive_pins;
          repeat (16) @(negedge core_clk);
          while (axi_clk !== (late ? 1'b0 : 1'b1)) @(negedge core_clk);
          core_rst_n = 1'b1;
          -> drive_pins;
          rise_edge = axi_cycle;
          start_edge = rise_edge + clear_after - ahead;

          // The address is accepted at the edge before the start.
          while (axi_cycle < start_edge - 2) @(posedge axi_clk);
          axi_read_raw(12'(chain_reg(1, CH_ACTIVE)), 0, value, response);
          note($sformatf("core_rst_n rose in core cycle %0d of its axi cycle: read started at edge %0d, answered %b",
                         late + 1, read_accepted + 1 - rise_edge, response));
          if (read_accepted + 1 != start_edge) begin
            fail($sformatf("read started at axi edge %0d after core_rst_n rose, not %0d", read_accepted + 1 - rise_edge,
                           start_edge - rise_edge));
          end else if (response !== (ahead ? RESP_SLVERR : RESP_OKAY)) begin
            fail($sformatf("C read started %0d edges after core_rst_n rose in core cycle %0d of its axi cycle: response %b, expected %s",
                           start_edge - rise_edge, late + 1, response, ahead ? "SLVERR" : "OKAY"));
          end
        end
      end
    endtask

  endclass

  always @(negedge core_clk) begin
    if (axi_rst_n !== 1'b1) begin
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
    end
    if (axi_clk === 1'b0 && axi_monitor_on && axi_rst_n === 1'b1) begin
      if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
        fail("AXI: BVALID or BRESP changed before the handshake");
      end
      if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)) begin
        fail("AXI: RVALID, RDATA or RRESP changed before the handshake");
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'b0) begin
        fail($sformatf("AXI: read answered SLVERR returned 0x%08h", s_axi_rdata));
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR) fail("AXI: BRESP neither OKAY nor SLVERR");
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR) fail("AXI: RRESP neither OKAY nor SLVERR");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
        fail("AXI: unknown control output");
      end
      last_bvalid = s_axi_bvalid;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = s_axi_rvalid;
      last_rready = s_axi_rready;
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
    end
  end

  // IRQ RISE
  // Core edge after the axi_clk edge that raised irq, for the timing checks.
  longint irq_rise_cycle = -1;
  logic   irq_last = 1'b0;

  always @(negedge core_clk) begin
    if (axi_clk === 1'b0) begin
      if (irq === 1'b1 && irq_last !== 1'b1) irq_rise_cycle = core_cycle;
      irq_last = irq;
    end
  end

  always begin
    wait (write_request);
    steps::serve_write(write_address, write_data, write_strobe, write_delays[0], write_delays[1], write_delays[2]);
    write_request = 1'b0;
  end

  always begin
    wait (read_request);
    if (read_quiet) steps::axi_read_raw(12'(read_address), 0, read_data, read_response);
    else steps::serve_read(read_address, read_data, read_response, read_delay);
    read_request = 1'b0;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("ERROR watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // TEST SELECTION
  // A run may join several tests with "+", each started from a fresh bench
  // and reset, so that the sign-off's limit on runs is kept.
  initial begin
    string names;
    int first;
    int errors_before;
    longint outputs_before;
    names = "corners";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", names));
    first = 0;
    errors_before = 0;
    outputs_before = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index < names.len() && names[index] != "+") continue;
      test_name = names.substr(first, index - 1);
      first = index + 1;
      steps::start_bench();
      error_count += errors_before;
      checked_outputs += outputs_before;
      case (test_name)
        "workload": steps::test_workload();
        "corners": steps::test_corners();
        "resets": steps::test_resets();
        "reset_min": steps::test_reset_min();
        "reset_lone": steps::test_reset_lone();
        "reset_short": steps::test_reset_short();
        "fb_sweep": steps::test_fb_sweep();
        "fb_restart": steps::test_fb_restart();
        "swap": steps::test_swap();
        "sources": steps::test_sources();
        "est_errors": steps::test_est_errors();
        "est_limits": steps::test_est_limits();
        "est_exact": steps::test_est_exact();
        "axi": steps::test_axi();
        "capture": steps::test_capture();
        "lag": steps::test_lag();
        "lag_ramp": steps::test_lag_ramp(1'b0);
        "lag_image": steps::test_lag_ramp(1'b1);
        "busy_snap": steps::test_busy_snap();
        "control": steps::test_control();
        "release_edge": steps::test_release_edge();
        "survivors": steps::test_survivors();
        "fb_stall": steps::test_fb_stall();
        "fb_reset_long": steps::test_fb_reset_long();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      errors_before = error_count;
      outputs_before = checked_outputs;
    end
    steps::finish_bench();
  end

endmodule
