    // TEST: START AROUND A FEEDBACK RESET
    // EST_CMD.START is accepted at a planned axi_clk edge against the fall of fb_rst_n, for
    // a pulse of the minimum length (4 fb_clk cycles) on chain 1 and one of 24 fb_clk cycles
    // on chain 0. The fall of the minimum pulse is placed in each of the 15 axi_clk cycles in
    // which the edges of axi_clk and of an fb_clk at 15/8 core periods repeat, and that of
    // the long pulse in 6 of them, in the first or the second core cycle of its axi_clk cycle
    // and never within 80 ps of an fb_clk edge. Where fb_clk is half core_clk, its phase
    // against core_clk is the seed's, and the cases step the start in whole core cycles only.
    // The feedback side takes the reset at its third fb_clk edge after the fall, and a capture
    // starts six core cycles after the axi_clk edge that accepts its START (Specification,
    // Resets), so a START accepted at the first axi_clk edge after the fall or later starts a
    // capture after the feedback side has taken the reset. That capture must wait for the
    // clear and run, and the update must give the model's result bit for bit without
    // CAPTURE_ABORT or EST_ERROR. A START accepted five axi_clk edges or more before the fall
    // has a capture running when the feedback side takes the reset, which must end with code
    // 2. A START accepted one edge before the fall may end either way, and is counted.
    static task automatic test_fb_start();
      iqc_fit_model model;
      int code;
      int chain;
      int edge_plan;
      int planned [$];
      int counts [8];
      int after_ok;                              // cases that ended as required, of after_cases
      int after_cases;
      int before_ok;
      int before_cases;
      int either_ran;                            // START one edge before the fall that ran to its end
      int either_cases;
      int errors_before;
      real fall_offset;
      real fb_position;
      longint fall_axi;
      longint accepted;
      logic [31:0] status;
      logic [31:0] chain_status;
      logic [31:0] events;
      localparam int LEAD = 8;                   // axi_clk cycles from the phase point to the fall

      image_re[0] = '{0.060, -0.045, 0.030};
      image_im[0] = '{-0.035, 0.050, -0.020};
      gain_re[0] = 0.45;
      gain_im[0] = 0.30;
      image_re[1] = '{-0.080, 0.070, -0.040};
      image_im[1] = '{0.025, -0.030, 0.045};
      gain_re[1] = 0.62;
      gain_im[1] = -0.41;
      for (int c = 0; c < 2; c++) begin
        observe_chain(c, 100);
        capture_config(c, 4096, LIMIT_SPACING, 32'd1);
        set_source(c, 1'b1);
        bin_pattern(c, 8'hFF, 1'b1);
      end
      estimator_config(8, 1, 'h80);
      after_ok = 0;
      after_cases = 0;
      before_ok = 0;
      before_cases = 0;
      either_ran = 0;
      either_cases = 0;

      for (int pulse = 0; pulse < 2; pulse++) begin
        chain = 1 - pulse;
        // accepted at edges 1 to 3 after the fall, at 15 phases of the minimum pulse and 6 of
        // the long one, then 5 edges and 1 edge before the fall
        planned.delete();
        for (int phase = 0; phase < (pulse == 0 ? 15 : 6); phase++) planned.push_back(1 + phase % 3);
        planned.push_back(-5);
        planned.push_back(-1);
        foreach (planned[step]) begin
          edge_plan = planned[step];
          errors_before = error_count;
          model = pattern_fit(chain, bank_model[chain].active, 2);
          if (model.code != EST_UPDATED) fail($sformatf("START around a feedback reset: the pattern gives code %0d", model.code));
          // A capture is refused until the ring holds 512 samples.
          for (int tries = 0; tries < 100; tries++) begin
            read_status(chain, chain_status);
            if (chain_status[3] === 1'b1) break;
            wait_cycles(32);
          end
          clear_events();
          reg_write(REG_EST_CTRL, 32'(chain) | 32'(2) << 4);
          update_events = (EST_EVENTS | chain_events(chain, UPDATE_EVENTS)) & ~irq_may;
          irq_may |= update_events;
          sb_hold[chain] = 1'b1;
          fall_offset = (step % 2 == 0 ? 0.2 : 1.2) * core_period;
          fork
            begin
              wait_axi_phase((pulse == 0 ? step : 5 * step + 2) % 15);
              repeat (LEAD) axi_drive_point();
              fb_position = $realtime + fall_offset - fb_phase;
              fb_position = fb_position - fb_period * $floor(fb_position / fb_period);
              if (fb_position < 0.08 || fb_position > fb_period - 0.08) fall_offset += 0.16;
              #(fall_offset);
              fb_rst_n = 1'b0;
              -> drive_pins;
              fall_axi = axi_cycle;
              #((pulse == 0 ? 4 : 24) * fb_period);
              fb_rst_n = 1'b1;
              -> drive_pins;
            end
            begin
              wait_axi_phase((pulse == 0 ? step : 5 * step + 2) % 15);
              repeat (LEAD + edge_plan - 2) axi_drive_point();
              reg_write(REG_EST_CMD, 32'h1);
              accepted = write_accepted;
            end
          join
          update_start = last_response_cycle;
          if (accepted - fall_axi != edge_plan) begin
            fail($sformatf("START around a feedback reset: accepted at axi edge %0d after the fall, planned %0d",
                           accepted - fall_axi, edge_plan));
          end
          wait_update(code, status);
          conclude_update(chain, code, status);
          read_status(chain, chain_status);
          reg_read(REG_IRQ_STATUS, events);
          if (edge_plan >= 1 || code == EST_UPDATED && chain_status[7:4] === 4'(CAP_DONE) && edge_plan > -5) begin
            expect_code($sformatf("START at axi edge %0d after a %0d-cycle feedback reset, phase %0d", edge_plan,
                                  pulse == 0 ? 4 : 24, step), code, model.code);
            if (chain_status[7:4] !== 4'(CAP_DONE)) begin
              fail($sformatf("START at axi edge %0d after a feedback reset, phase %0d: CAPTURE_CODE %0d", edge_plan, step, chain_status[7:4]));
            end
            if ((events & ((32'b1 << EV_EST_ERROR) | chain_events(chain, 6'b010000))) != 32'b0) begin
              fail($sformatf("START at axi edge %0d after a feedback reset, phase %0d: IRQ_STATUS 0x%08h", edge_plan, step, events));
            end
            read_counts(chain, counts);
            compare_counts("START after a feedback reset", model, counts);
            if (code == EST_UPDATED) compare_fit("START after a feedback reset", model, status[15:8], bank_model[chain].shadow);
          end else begin
            expect_code($sformatf("START at axi edge %0d before a feedback reset, phase %0d", -edge_plan, step), code, EST_ABORTED);
            if (chain_status[7:4] !== 4'(CAP_FB_RESET)) begin
              fail($sformatf("START at axi edge %0d before a feedback reset, phase %0d: CAPTURE_CODE %0d", -edge_plan, step, chain_status[7:4]));
            end
            check_irq_exact($sformatf("START at axi edge %0d before a feedback reset, phase %0d", -edge_plan, step),
                            (32'b1 << EV_EST_ERROR) | chain_events(chain, 6'b010000));
          end
          if (edge_plan >= 1) begin
            after_cases++;
            if (error_count == errors_before) after_ok++;
          end else if (edge_plan <= -5) begin
            before_cases++;
            if (error_count == errors_before) before_ok++;
          end else begin
            either_cases++;
            if (code == EST_UPDATED) either_ran++;
          end
          if (verbose) note($sformatf("START at axi edge %0d against a feedback reset, phase %0d, accepted at %0.3f ns: code %0d, CAPTURE_CODE %0d",
                                      edge_plan, step, 2.0 * core_period * accepted, code, chain_status[7:4]));
        end
      end
      note($sformatf({"START around a feedback reset: %0d of %0d accepted after the fall ran to the model's result, ",
                      "%0d of %0d accepted five edges before it ended with code 2, %0d of %0d accepted one edge before it ran"},
                     after_ok, after_cases, before_ok, before_cases, either_ran, either_cases));
      if (after_cases != 21 || before_cases != 2 || either_cases != 2) fail("START around a feedback reset: a planned case did not run");
    endtask
