`timescale 1ns / 1fs

module iqc_tb;
  import iqc_model_pkg::*;

  localparam int ENV_LATENCY = 10;
  localparam int DAC_LATENCY = 21;
  localparam int HISTORY = 1 << 18;
  localparam int RESPONSE_LIMIT = 16;          // axi cycles from acceptance to response
  localparam int MAX_ERRORS_SHOWN = 30;

  // CLOCKS AND RESETS
  logic core_clk;
  logic axi_clk;
  logic fb_clk;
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

  iqc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .fb_clk        (fb_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .fb_rst_n      (fb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq)
  );

  // ERRORS
  int error_count;
  string test_name;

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
    longint half;
    real target;
    fb_clk = 1'b0;
    #0.001;
    fb_period = core_period * 15.0 / 8.0;
    fb_phase = 0.05 + ($urandom % 1000) * fb_period / 1000.0;
    half = 0;
    forever begin
      target = fb_phase + half * fb_period / 2.0;
      #(target - $realtime);
      fb_clk = half % 2 == 0;
      half++;
    end
  end

  // RESET TRACKING
  // Each core reset pulse is kept by the numbers of the core edges after
  // which its pin fell and rose, so that an output can be judged from the
  // edges its sample passed through.
  longint core_fall [$];
  longint core_rise [$];
  longint axi_fall_cycle;
  longint axi_rise_cycle;
  longint check_from_cycle;                    // no output is judged before the first reset has acted

  localparam int RESET_ENTER_EARLY = 12;       // core edge 13 or 14 after the pin falls
  localparam int RESET_ENTER_LATE = 15;
  localparam int RESET_LEAVE_EARLY = 3;        // released after three to four edges
  localparam int RESET_LEAVE_LATE = 7;

  // 0 normal, 1 may be in reset, 2 in reset
  function automatic int core_path_state(longint first, longint last);
    int state;
    longint rise;
    state = 0;
    for (int index = 0; index < core_fall.size(); index++) begin
      rise = index < core_rise.size() ? core_rise[index] : 64'h3FFF_FFFF_FFFF_FFFF;
      if (last >= core_fall[index] + RESET_ENTER_LATE && first <= rise + RESET_LEAVE_EARLY) begin
        return 2;
      end
      if (last >= core_fall[index] + RESET_ENTER_EARLY && first <= rise + RESET_LEAVE_LATE) begin
        state = 1;
      end
    end
    return state;
  endfunction

  function automatic bit core_in_reset_now();
    return core_path_state(core_cycle, core_cycle) != 0;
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

  function automatic logic [32:0] next_sample(int chain, longint edge_number);
    logic [32:0] sample;
    real phase;
    int level;
    int position;
    if (sample_queue[chain].size() > 0) return sample_queue[chain].pop_front();
    phase = ($urandom % 65536) * 6.283185307179586 / 65536.0;
    case (source_mode[chain])
      SOURCE_RANDOM: sample = {1'b1, 32'($urandom)};
      SOURCE_DISK: begin
        level = level_low[chain] + int'($urandom % (level_high[chain] - level_low[chain] + 1));
        sample = polar_sample(level, phase);
      end
      SOURCE_RAMP: begin
        position = int'((edge_number - ramp_origin[chain]) % ramp_period[chain]);
        if (position < ramp_period[chain] / 2) level = level_low[chain] + (level_high[chain] - level_low[chain]) * position / (ramp_period[chain] / 2);
        else level = level_high[chain] - (level_high[chain] - level_low[chain]) * (position - ramp_period[chain] / 2) / (ramp_period[chain] / 2);
        sample = polar_sample(level, phase);
      end
      default: sample = {1'b0, 32'($urandom)};
    endcase
    if (source_mode[chain] != SOURCE_IDLE && int'($urandom % 100) >= valid_percent[chain]) begin
      sample[32] = 1'b0;
    end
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
  longint sb_last_old [2];                     // last capture edge that matched only the old bank
  longint sb_first_new [2];                    // first capture edge that matched only the new bank
  bit sb_hold [2];                             // outputs wait until the bank is known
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
    int state;
    int expected_level;
    logic [32:0] dac;
    edge_number = cycle - (ENV_LATENCY - 1);
    if (edge_number < check_from_cycle) return;
    state = core_path_state(edge_number, cycle);
    expected_output(chain, edge_number, '0, expected_level, dac);
    if (state == 2 || !dac[32]) begin
      if (valid !== 1'b0 || level !== 12'b0) begin
        fail($sformatf("chain %0d envelope: expected zero with valid low, seen valid %b level %0d",
                       chain, valid, level));
      end
      return;
    end
    if (state == 1 && valid === 1'b0 && level === 12'b0) return;
    if (valid !== 1'b1 || level !== 12'(expected_level)) begin
      fail($sformatf("chain %0d envelope of sample (%0d, %0d) at edge %0d: expected %0d, seen valid %b level %0d",
                     chain, sext16(reference(chain, edge_number) >> 0), sext16(reference(chain, edge_number) >> 16),
                     edge_number, expected_level, valid, level));
    end
  endfunction

  function automatic void check_dac(int chain, longint cycle, logic [32:0] seen);
    longint edge_number;
    int state;
    int level;
    logic [32:0] with_old;
    logic [32:0] with_new;
    bit old_match;
    bit new_match;
    edge_number = cycle - (DAC_LATENCY - 1);
    if (edge_number < check_from_cycle) return;
    checked_outputs++;
    state = core_path_state(edge_number, cycle);
    if (state == 2) begin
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
      expected_output(chain, edge_number, sb_next[chain], level, with_new);
      new_match = seen === with_new;
      if (old_match && !new_match) sb_last_old[chain] = edge_number;
      if (new_match && !old_match) begin
        sb_first_new[chain] = edge_number;
        sb_bank[chain] = sb_next[chain];
        sb_pending[chain] = 1'b0;
      end
    end
    if (old_match || new_match) return;
    if (state == 1 && seen === 33'b0) return;
    fail($sformatf("chain %0d DAC of sample (%0d, %0d) valid %b at edge %0d: expected (%0d, %0d) valid %b, seen (%0d, %0d) valid %b",
                   chain, sext16(reference(chain, edge_number) >> 0), sext16(reference(chain, edge_number) >> 16),
                   reference(chain, edge_number) >> 32, edge_number,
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

  function automatic logic [31:0] observe_sample(int chain, longint cycle, logic [32:0] seen);
    logic [32:0] sample;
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
    sample = reference(chain, cycle - (DAC_LATENCY - 1));
    w = powers(sext16(sample[15:0]), sext16(sample[31:16]));
    u = real'(w.u1) / 4096.0;
    h_re = image_re[chain][0] + u * (image_re[chain][1] + u * image_re[chain][2]);
    h_im = image_im[chain][0] + u * (image_im[chain][1] + u * image_im[chain][2]);
    y_re = real'(sext16(seen[15:0]));
    y_im = real'(sext16(seen[31:16]));
    t_re = y_re + h_re * y_re + h_im * y_im;
    t_im = y_im + h_im * y_re - h_re * y_im;
    z_i = $rtoi($floor(gain_re[chain] * t_re - gain_im[chain] * t_im + 0.5));
    z_q = $rtoi($floor(gain_re[chain] * t_im + gain_im[chain] * t_re + 0.5));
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
        valid[slot] = 1'b0;
        if (slot_count[chain] % 16 != gap_slot[chain] && slot_queue[chain].size() > 0) begin
          data[32 * slot +: 32] = slot_queue[chain].pop_front();
          valid[slot] = 1'b1;
          feedback_sent[chain]++;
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
      seen = {dac_valid[chain], dac_q[chain], dac_i[chain]};
      if (dac_valid[chain] === 1'b1) dac_valid_count[chain]++;
      if (sb_hold[chain]) begin
        sb_queue[chain].push_back(50'(seen));
        sb_queue_cycle[chain].push_back(core_cycle);
      end else begin
        check_dac(chain, core_cycle, seen);
      end
      if (observe[chain]) begin
        delay_line[chain].push_back(observe_sample(chain, core_cycle, seen));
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
    if (core_cycle >= check_from_cycle && scan_out !== scan_out) fail("scan_out unknown");
  end

  // AXI MASTER
  // Inputs change at the core falling edge inside the high phase of axi_clk,
  // and the slave's outputs are read at the core falling edge just before
  // the next axi_clk rising edge, where they equal what that edge samples.
  task automatic axi_drive_point();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(negedge core_clk); while (axi_clk !== 1'b0);
  endtask

  longint last_response_cycle;

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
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
    while (!response_done) begin
      axi_drive_point();
      s_axi_awvalid = !address_done && cycle >= address_delay;
      s_axi_awaddr = s_axi_awvalid ? address : 12'($urandom);
      s_axi_wvalid = !data_done && cycle >= data_delay;
      s_axi_wdata = s_axi_wvalid ? data : $urandom;
      s_axi_wstrb = s_axi_wvalid ? strobe : 4'($urandom);
      s_axi_bready = address_done && data_done && waited >= ready_delay;
      axi_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (address_done && data_done) waited++;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        response_done = 1'b1;
        last_response_cycle = core_cycle + 1;
      end
      cycle++;
      if (waited > RESPONSE_LIMIT + ready_delay + 1 || cycle > 200) begin
        fail($sformatf("AXI write to 0x%03h: no response (address %b, data %b)", address, address_done, data_done));
        response_done = 1'b1;
      end
    end
    @(posedge axi_clk);
    #0.01;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input int ready_delay,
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
    while (!response_done) begin
      axi_drive_point();
      s_axi_arvalid = !address_done;
      s_axi_araddr = s_axi_arvalid ? address : 12'($urandom);
      s_axi_rready = address_done && waited >= ready_delay;
      axi_sample_point();
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (address_done) waited++;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_done = 1'b1;
        last_response_cycle = core_cycle + 1;
      end
      cycle++;
      if (waited > RESPONSE_LIMIT + ready_delay + 1 || cycle > 200) begin
        fail($sformatf("AXI read of 0x%03h: no response (address %b)", address, address_done));
        response_done = 1'b1;
      end
    end
    @(posedge axi_clk);
    #0.01;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // AXI PROTOCOL MONITOR
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  bit          axi_monitor_on;

  always @(negedge core_clk) begin
    if (axi_clk === 1'b0 && axi_monitor_on) begin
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

  // REGISTER MODEL
  logic [31:0] axi_register [int unsigned];
  iqc_bank_model bank_model [2];
  logic [31:0] irq_must;                       // events that must be pending
  logic [31:0] irq_may;                        // events that may be pending
  bit check_slverr_window;

  function automatic void axi_registers_reset();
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

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int chain_of(int unsigned address);
    return int'((address >> 8) - 1);
  endfunction

  // Model update for a write answered OKAY; returns the events it raises.
  function automatic logic [31:0] model_write(int unsigned address, logic [31:0] data, logic [3:0] strobe);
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
  function automatic void model_read(int unsigned address, output logic [31:0] value, output logic [31:0] known);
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
      known = 32'h0001_0001;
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

  // Expected response: 0 OKAY, 1 SLVERR, 2 either (core reset window).
  function automatic int expected_response(int unsigned address);
    if (!is_mapped(address, order)) return 1;
    if (!is_core_register(address)) return 0;
    return core_access_state();
  endfunction

  // C registers answer SLVERR from at most 4 axi edges after core_rst_n
  // falls until at most 6 axi edges after it rises, judged at the response.
  function automatic int core_access_state();
    longint fall;
    longint rise;
    longint now;
    int state;
    now = core_cycle;
    state = 0;
    for (int index = 0; index < core_fall.size(); index++) begin
      fall = core_fall[index];
      rise = index < core_rise.size() ? core_rise[index] : 64'h3FFF_FFFF_FFFF_FFFF;
      if (now >= fall + 9 && now <= rise + 3) return 1;
      if (now >= fall && now <= rise + 13) state = 2;
    end
    return state;
  endfunction

  task automatic reg_write(input int unsigned address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0);
    logic [1:0] response;
    int expected;
    logic [31:0] events;
    bit predicted_swap [2];
    for (int chain = 0; chain < 2; chain++) predicted_swap[chain] = 1'b0;
    // A swap is put to the scoreboard before the write is sent, because the
    // new bank can reach the DAC pins before the response.
    if ((address & 'hFFC) >= 'h100 && (address & 'hFFC) < 'h300 && (address & 'hFC) == CH_CMD && strobe[0] && data[0]
        && !bank_model[chain_of(address)].src_effective && bank_model[chain_of(address)].complete()) begin
      predicted_swap[chain_of(address)] = 1'b1;
      sb_next[chain_of(address)] = bank_model[chain_of(address)].shadow;
      sb_pending[chain_of(address)] = 1'b1;
      sb_last_old[chain_of(address)] = -1;
      sb_first_new[chain_of(address)] = -1;
    end
    axi_write_raw(12'(address), data, strobe, address_delay, data_delay, ready_delay, response);
    expected = expected_response(address);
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

  task automatic reg_read(input int unsigned address, output logic [31:0] data, input int ready_delay = 0);
    logic [1:0] response;
    int expected;
    logic [31:0] value;
    logic [31:0] known;
    axi_read_raw(12'(address), ready_delay, data, response);
    expected = expected_response(address);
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

  task automatic reg_read_quiet(input int unsigned address, output logic [31:0] data, output logic [1:0] response);
    axi_read_raw(12'(address), 0, data, response);
  endtask

  // COEFFICIENTS
  function automatic bank_t random_bank(int style);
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

  task automatic load_shadow(int chain, bank_t bank);
    for (int k = 0; k <= order; k++) begin
      reg_write(chain_reg(chain, CH_SHADOW + 8 * k), 32'(sext18(bank.re[k])));
      reg_write(chain_reg(chain, CH_SHADOW + 8 * k + 4), 32'(sext18(bank.im[k])));
    end
  endtask

  // Origin of the reference index: capture edge of sample n = 0, or -1.
  longint index_origin;

  // Checks SWAP_INDEX against the switch that the scoreboard saw.
  task automatic check_swap_index(int chain);
    logic [31:0] index;
    longint edge_number;
    repeat (2 * DAC_LATENCY + 4) @(negedge core_clk);
    reg_read(chain_reg(chain, CH_SWAP_INDEX), index);
    if (sb_pending[chain]) begin
      fail($sformatf("chain %0d: swap answered but the DAC never showed the new bank", chain));
      return;
    end
    if (sb_first_new[chain] < 0) return;
    if (index_origin < 0) begin
      index_origin = sb_first_new[chain] - longint'(index);
      if (sb_last_old[chain] + 1 != sb_first_new[chain]) index_origin = -1;
      else if (core_rise.size() > 0 && (index_origin < core_rise[core_rise.size() - 1] + 3 || index_origin > core_rise[core_rise.size() - 1] + 6)) begin
        fail($sformatf("chain %0d: SWAP_INDEX %0d puts n = 0 at core edge %0d, but the core reset was released after edge %0d",
                       chain, index, index_origin, core_rise[core_rise.size() - 1]));
      end
      return;
    end
    edge_number = index_origin + longint'(index);
    if (edge_number <= sb_last_old[chain] || edge_number > sb_first_new[chain]) begin
      fail($sformatf("chain %0d: SWAP_INDEX %0d is core edge %0d, but the DAC switched banks between edges %0d and %0d",
                     chain, index, edge_number, sb_last_old[chain], sb_first_new[chain]));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall.push_back(core_cycle);
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise.push_back(core_cycle);
    index_origin = -1;
    for (int chain = 0; chain < 2; chain++) begin
      bank_model[chain].core_reset(axi_register[chain_reg(chain, CH_CTRL)][0]);
    end
  endtask

  // Bench state, then every reset from the start.
  task automatic start_bench();
    order = 3;
    error_count = 0;
    checked_outputs = 0;
    index_origin = -1;
    check_from_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    core_fall.delete();
    core_rise.delete();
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
    axi_monitor_on = 1'b0;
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
    for (int chain = 0; chain < 2; chain++) bank_model[chain] = new(order);

    // all resets from time zero
    core_fall.push_back(-20);
    repeat (24) @(negedge core_clk);
    check_from_cycle = core_cycle;
    axi_rst_n = 1'b1;
    fb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_rise.push_back(core_cycle);
    repeat (16) @(negedge core_clk);
    axi_monitor_on = 1'b1;
    read_order();
  endtask

  task automatic read_order();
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

  task automatic finish_bench();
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
  task automatic test_corners();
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
  initial begin
    test_name = "corners";
    void'($value$plusargs("test=%s", test_name));
    start_bench();
    case (test_name)
      "corners": test_corners();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
