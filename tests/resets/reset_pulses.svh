    // TEST: CORE RESET PULSE SAMPLED BY ONE CORE EDGE
    // core_rst_n is low around one core_clk edge that is not an axi_clk edge, so that edge
    // alone samples it. A CMD.SWAP to a chain whose complete shadow bank equals its active bank
    // starts at an axi edge from -1 to 4 counted from the fall. A start up to edge 0 must answer
    // OKAY and raise SWAP_DONE (SRC 0) or DROPPED_SW (SRC 1), and a later one SLVERR with no
    // event. The answer edges, checked against RESET_STATUS[0] set from edge 4, show when the
    // slave saw the pending reset.
    static task automatic core_pulse_across_swap(int chain, bit source, int offset, real fall_phase, real rise_phase,
                                                 ref int last_okay, ref int first_refused, ref int lost);
      int unsigned address;
      longint fall_edge;
      longint start;
      bit refused;
      logic [1:0] response;
      logic [1:0] read_response;
      logic [31:0] events;
      logic [31:0] value;
      string what;
      address = chain_reg(chain, CH_CMD);
      what = $sformatf("core pulse, chain %0d SRC %0d, swap from axi edge %0d", chain, source, offset);
      if (!source) load_shadow(chain, bank_model[chain].active);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      wait_cycles(8);

      fall_edge = axi_cycle + 4;
      fork
        begin
          while (axi_cycle < fall_edge) @(posedge axi_clk);
          #(fall_phase * core_period);
          core_rst_n = 1'b0;
          -> drive_pins;
          core_fall.push_back(core_cycle);
          core_fall_axi.push_back(axi_cycle);
          #((rise_phase - fall_phase) * core_period);
          core_rst_n = 1'b1;
          -> drive_pins;

          // The core holds a sampled pulse for the minimum length, so the outputs are judged
          // as after a pulse of 16 cycles from the same fall.
          while (core_cycle < core_fall[core_fall.size() - 1] + 16) @(negedge core_clk);
          core_rise.push_back(core_cycle);
          core_rise_axi.push_back(axi_cycle);
          core_rise_late.push_back(axi_clk === 1'b0);
          index_origin = -1;
        end
        begin
          while (axi_cycle < fall_edge + offset - 2) @(posedge axi_clk);
          axi_write_raw(12'(address), 32'h1, 4'hF, 0, 0, 0, response);
        end
      join

      // response and answer edge
      start = write_accepted + 1;
      refused = offset >= 1;
      if (start != fall_edge + offset) begin
        fail($sformatf("%s: the swap started at axi edge %0d", what, start - fall_edge));
      end
      check_answer_edge(address, 1'b1, start, write_answered, refused);
      if (response !== (refused ? RESP_SLVERR : RESP_OKAY)) begin
        fail($sformatf("%s: response %b, expected %s", what, response, refused ? "SLVERR" : "OKAY"));
      end
      events = response === RESP_OKAY ? model_write(address, 32'h1, 4'hF) : 32'b0;
      if (response === RESP_OKAY && offset > last_okay) last_okay = offset;
      if (response === RESP_SLVERR && offset < first_refused) first_refused = offset;
      for (int c = 0; c < 2; c++) bank_model[c].core_reset(axi_register[chain_reg(c, CH_CTRL)][0]);

      // the event of an access answered OKAY, and none of a refused one
      access_after_reset(what, chain_reg(chain, CH_STATUS));
      wait_cycles(40);
      reg_read_quiet(REG_IRQ_STATUS, value, read_response);
      note($sformatf("%s (pin low %0.2f to %0.2f core periods after axi edge 0): answered %s at edge %0d, IRQ_STATUS 0x%08h",
                     what, fall_phase, rise_phase, response === RESP_OKAY ? "OKAY" : response === RESP_SLVERR ? "SLVERR" : "neither",
                     write_answered - fall_edge, value));
      if (value !== events) begin
        fail($sformatf("%s: answered %b, IRQ_STATUS 0x%08h, expected 0x%08h", what, response, value, events));
        if (events != 32'b0) lost++;
      end
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    endtask

    static task automatic test_pulse_core_only();
      real fall_phase;
      real rise_phase;
      int last_okay;
      int first_refused;
      int lost;
      seed_resets();
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      wait_cycles(30);
      last_okay = -2;
      first_refused = 5;
      lost = 0;

      // Chain 0 takes the pin Tc/4 either side of the edge, chain 1 at random points.
      for (int chain = 0; chain < 2; chain++) begin
        for (int source = 0; source < 2; source++) begin
          set_source(chain, source);
          for (int offset = -1; offset <= 4; offset++) begin
            fall_phase = chain == 0 ? 0.75 : random_fraction();
            rise_phase = chain == 0 ? 1.25 : 1.0 + random_fraction();
            core_pulse_across_swap(chain, source, offset, fall_phase, rise_phase, last_okay, first_refused, lost);
          end
        end
        set_source(chain, 1'b0);
      end
      $display("PULSE core_only: 24 swaps, last OKAY start at axi edge %0d, first SLVERR start at edge %0d, %0d OKAY answers with the event lost",
               last_okay, first_refused, lost);
    endtask

    // TEST: AXI RESET PULSE SAMPLED BY ONE CORE EDGE
    // axi_rst_n is low around one core_clk edge between two axi_clk edges while an update on
    // the estimator's chain is in its collection. Either the whole AXI reset is taken (registers
    // at their reset values, estimator idle with code 0, the collection abandoned, no event) or
    // none of it (the update runs to its end). A mixture, such as an abandoned collection under an
    // estimator that stays busy, fails.
    localparam int PULSE_UPDATE_LIMIT = 40000;

    static task automatic axi_pulse_in_collection(int chain, real fall_phase, real rise_phase, ref int outcomes [3]);
      int code;
      int errors_before;
      int counts [8];
      bit taken;
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] chain_status;
      logic [1:0] response;
      string what;
      what = $sformatf("AXI pulse, chain %0d, pin low %0.2f to %0.2f core periods after an axi edge", chain, fall_phase, rise_phase);
      errors_before = error_count;

      // an update that collects two whole captures, with bin 6 left short
      observe_chain(chain, 100);
      capture_config(chain, 2048, 2, 32'd200000);
      estimator_config(8, 2, 'h80);
      reg_write(REG_IRQ_ENABLE, 32'h0003_3F3F);
      set_source(chain, 1'b1);
      skip_bin[chain] = 6;
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      start_update(chain, 0);
      wait_capturing(chain);
      wait_cycles(int'($urandom % 1200));
      read_status(chain, chain_status);
      if (chain_status[2:1] !== 2'b11) fail($sformatf("%s: the collection ended before the pulse (STATUS 0x%08h)", what, chain_status));

      @(posedge axi_clk);
      #(fall_phase * core_period);
      axi_rst_n = 1'b0;
      -> drive_pins;
      axi_fall_edge = axi_cycle;
      axi_fall_late = axi_clk === 1'b0;
      #((rise_phase - fall_phase) * core_period);
      axi_rst_n = 1'b1;
      -> drive_pins;
      axi_rise_edge = axi_cycle;
      wait_cycles(48);

      // EST_CFG holds a value other than its reset value, so it tells which way the pulse went.
      reg_read_quiet(REG_EST_CFG, value, response);
      taken = value === axi_reset_value(REG_EST_CFG);
      if (taken) begin
        axi_registers_reset();
        est_updates = 0;
        measured_last = '0;
        for (int c = 0; c < 2; c++) begin
          bank_model[c].set_source(1'b0);
          if (sb_hold[c]) begin
            sb_hold[c] = 1'b0;
            release_held(c);
          end
        end
        reg_read_quiet(REG_EST_STATUS, status, response);
        if (status !== 32'b0) fail($sformatf("%s: registers reset, but EST_STATUS 0x%08h, not idle with code 0", what, status));
        read_status(chain, chain_status);
        if (chain_status[2:1] !== 2'b00) fail($sformatf("%s: registers reset, but the collection goes on (STATUS 0x%08h)", what, chain_status));
        read_counts(chain, counts);
        foreach (counts[b]) if (counts[b] != 0) fail($sformatf("%s: bin %0d holds %0d pairs after the AXI reset", what, b, counts[b]));
        check_reset_state(what, 1'b0);
        wait_cycles(1000);
        reg_read_quiet(REG_EST_STATUS, status, response);
        if (status !== 32'b0) fail($sformatf("%s: EST_STATUS 0x%08h 1000 cycles after the AXI reset", what, status));
        check_irq_exact(what, 32'b0);
        if (irq !== 1'b0) fail($sformatf("%s: irq high after the AXI reset", what));
        note($sformatf("%s: taken, EST_STATUS 0x%08h, chain STATUS 0x%08h", what, status, chain_status));
      end else begin
        wait_update(code, status, PULSE_UPDATE_LIMIT);
        if (status[0] !== 1'b0) begin
          reg_read_quiet(chain_reg(chain, CH_STATUS), chain_status, response);
          fail($sformatf("%s: registers kept, but the estimator is still busy %0d cycles later (EST_STATUS 0x%08h, chain STATUS 0x%08h)",
                         what, PULSE_UPDATE_LIMIT, status, chain_status));
          note($sformatf("%s: registers kept, EST_STATUS 0x%08h, chain STATUS 0x%08h", what, status, chain_status));

          // a whole AXI reset frees the estimator for the next case
          axi_reset_pulse(8, random_phase());
          wait_cycles(40);
        end else begin
          conclude_update(chain, code, status);
          expect_code(what, code, EST_UPDATED);
          check_reset_state(what, 1'b0);
          note($sformatf("%s: ignored, the update ended with code %0d", what, code));
        end
      end
      skip_bin[chain] = -1;
      if (error_count != errors_before) outcomes[2]++;
      else outcomes[taken]++;
    endtask

    static task automatic test_pulse_axi_core_only();
      int outcomes [3];
      seed_resets();
      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
      outcomes = '{0, 0, 0};

      // Tc/4 after an axi edge to 3Tc/4 after the next core edge, then two random pulses that
      // cover the same core edge alone
      for (int chain = 0; chain < 2; chain++) begin
        axi_pulse_in_collection(chain, 0.25, 1.75, outcomes);
        for (int round = 0; round < 2; round++) axi_pulse_in_collection(chain, random_fraction(), 1.0 + random_fraction(), outcomes);
      end
      $display("PULSE axi_core_only: 6 pulses, %0d taken whole, %0d ignored, %0d failed", outcomes[1], outcomes[0], outcomes[2]);
    endtask

    // TEST: FEEDBACK RESET PULSE SAMPLED BY ONE FB_CLK EDGE
    // fb_rst_n is low for half a core period around an fb_clk rising edge that lies at least
    // Tc/4 from every core_clk edge, while a capture of a pattern that fills every bin pairs
    // exact feedback. Either the capture ends with code 2 and the update with code 4, or the
    // update ends as the model of the undisturbed pattern gives it, with every pair.
    static task automatic best_fb_edge(output real edge_time, output real phase, output real margin);
      real candidate;
      real offset;
      real distance;
      @(posedge fb_clk);
      margin = -1.0;
      for (int k = 2; k < 18; k++) begin
        candidate = $realtime + k * fb_period;
        offset = candidate - core_period * $floor(candidate / core_period);
        distance = offset < core_period - offset ? offset : core_period - offset;
        if (distance > margin) begin
          margin = distance;
          edge_time = candidate;
          phase = offset;
        end
      end
    endtask

    // With fb_clk at a whole number of core periods every edge keeps its distance from the core
    // edges. One longer high phase then moves the receiver by half a core period.
    static task automatic fb_phase_away_from_core();
      real edge_time;
      real phase;
      real margin;
      real period;
      best_fb_edge(edge_time, phase, margin);
      if (margin >= core_period / 4.0) return;
      period = fb_period;
      @(posedge fb_clk);
      fb_period = period + core_period;
      @(negedge fb_clk);
      fb_period = period;
      best_fb_edge(edge_time, phase, margin);
      note($sformatf("fb_clk moved by half a core period, its edges now %0.0f ps from the core edges", 1000.0 * margin));
    endtask

    static task automatic fb_pulse_in_capture(int chain, int mu_shift, ref int outcomes [3], ref real least_margin);
      iqc_fit_model model;
      int code;
      int errors_before;
      int counts [8];
      int pairs;
      real edge_time;
      real phase;
      real margin;
      logic [31:0] status;
      logic [31:0] chain_status;
      string what;
      errors_before = error_count;
      bin_pattern(chain, 8'hFF, 1'b1);
      model = pattern_fit(chain, bank_model[chain].active, mu_shift);
      if (model.code != EST_UPDATED) fail($sformatf("chain %0d: the model gives code %0d for the pattern", chain, model.code));
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      start_update(chain, mu_shift);
      wait_capturing(chain);

      // The lag search decides near sample 974 of the capture, and the pattern fills the bins
      // about 1800 samples later, so the pulse meets the pairing.
      wait_cycles(1100 + int'($urandom % 1400));
      read_counts(chain, counts);
      read_status(chain, chain_status);
      pairs = 0;
      foreach (counts[b]) pairs += counts[b];
      if (chain_status[1] !== 1'b1 || pairs == 0 || pairs == 8 * 32) begin
        fail($sformatf("chain %0d: the pulse would miss the pairing (STATUS 0x%08h, %0d pairs)", chain, chain_status, pairs));
      end
      best_fb_edge(edge_time, phase, margin);
      if (margin < core_period / 4.0) fail($sformatf("chain %0d: no fb_clk edge lies %0.0f ps from the core edges", chain, 250.0 * core_period));
      if (margin < least_margin) least_margin = margin;
      #(edge_time - phase / 2.0 - $realtime);
      fb_rst_n = 1'b0;
      -> drive_pins;
      #(core_period / 2.0);
      fb_rst_n = 1'b1;
      -> drive_pins;
      what = $sformatf("feedback pulse, chain %0d, fb_clk edge %0.0f ps after a core edge, at core cycle %0d",
                       chain, 1000.0 * phase, core_cycle);

      wait_update(code, status);
      conclude_update(chain, code, status);
      read_status(chain, chain_status);
      if (code == EST_ABORTED) begin
        if (chain_status[7:4] !== 4'(CAP_FB_RESET)) fail($sformatf("%s: update code 4 with CAPTURE_CODE %0d", what, chain_status[7:4]));
        check_irq_exact(what, (32'b1 << EV_EST_ERROR) | chain_events(chain, 6'b010000));
        note($sformatf("%s: taken, update code %0d, CAPTURE_CODE %0d", what, code, chain_status[7:4]));
      end else begin
        expect_code(what, code, model.code);
        if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("%s: CAPTURE_CODE %0d", what, chain_status[7:4]));
        read_counts(chain, counts);
        compare_counts(what, model, counts);
        if (code == EST_UPDATED) compare_fit(what, model, status[15:8], bank_model[chain].shadow);
        check_irq_exact(what, (32'b1 << EV_EST_DONE) | chain_events(chain, 6'b000001));
        note($sformatf("%s: ignored, update code %0d, CAPTURE_CODE %0d, MEASURED_BINS 0x%02h, counts %p",
                       what, code, chain_status[7:4], status[15:8], counts));
      end
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      if (error_count != errors_before) outcomes[2]++;
      else outcomes[code == EST_ABORTED]++;
    endtask

    static task automatic test_pulse_fb_only();
      int outcomes [3];
      real least_margin;
      seed_resets();
      outcomes = '{0, 0, 0};
      least_margin = core_period;
      for (int chain = 0; chain < 2; chain++) begin
        observe_chain(chain, 100);
        capture_config(chain, 4096, LIMIT_SPACING, 32'd1);
        set_source(chain, 1'b1);
      end
      estimator_config(8, 1, 'h80);
      image_re[0] = '{0.060, -0.045, 0.030};
      image_im[0] = '{-0.035, 0.050, -0.020};
      gain_re[0] = 0.45;
      gain_im[0] = 0.30;
      image_re[1] = '{-0.080, 0.070, -0.040};
      image_im[1] = '{0.025, -0.030, 0.045};
      gain_re[1] = 0.62;
      gain_im[1] = -0.41;
      fb_phase_away_from_core();
      for (int round = 0; round < 2; round++) begin
        for (int chain = 0; chain < 2; chain++) fb_pulse_in_capture(chain, round, outcomes, least_margin);
      end
      $display("PULSE fb_only: 4 pulses, %0d taken, %0d ignored with the exact result, %0d failed, fb_clk edges at least %0.0f ps from core edges",
               outcomes[1], outcomes[0], outcomes[2], 1000.0 * least_margin);
    endtask
