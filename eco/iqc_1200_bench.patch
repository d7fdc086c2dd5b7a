--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -18,7 +18,9 @@
   logic fb_rst_n;
   real core_period;
   real fb_period;
+  real fb_ratio;                               // fb_clk period in core periods
   real fb_phase;
+  real fb_stretch;                             // added once to the next fb_clk half period
   longint core_cycle;                          // number of the last core rising edge
   longint axi_cycle;
 
@@ -164,7 +166,7 @@
 
   // CLOCK GENERATION
   // Edges are placed from absolute times so that axi_clk stays aligned with
-  // every second core_clk edge and fb_clk keeps its 15/8 ratio exactly.
+  // every second core_clk edge and fb_clk keeps its ratio exactly.
   initial begin
     longint half;
     real target;
@@ -194,13 +196,23 @@
     real edge_time;
     fb_clk = 1'b0;
     #0.001;
-    fb_period = core_period * 15.0 / 8.0;
+    fb_ratio = 2.0;
+    void'($value$plusargs("fb_ratio=%f", fb_ratio));
+    if ($test$plusargs("slot_gaps")) begin
+      run_gaps = 1'b1;
+      slot_gaps = 1'b1;
+      fb_ratio = 15.0 / 8.0;
+    end
+    fb_period = core_period * fb_ratio;
+    fb_stretch = 0.0;
     fb_phase = 0.05 + ($urandom % 1000) * fb_period / 1000.0;
     edge_time = fb_phase;
     forever begin
       #(edge_time - $realtime);
       fb_clk = !fb_clk;
       edge_time = edge_time + fb_period / 2.0;
+      edge_time = edge_time + fb_stretch;
+      fb_stretch = 0.0;
     end
   end
 
@@ -485,6 +497,8 @@
   bit image_step [2];                          // image +0.3 below half scale and -0.3 above
   logic [7:0] image_only [2];                  // bins of z = g h conj(y), with no direct term
   bit beat_gaps [2];                           // the gap is one whole beat in every 32 slots
+  bit slot_gaps = 1'b0;                        // the gap patterns apply, with fb_clk at 15/8
+  bit run_gaps = 1'b0;                         // +slot_gaps: the whole run at 15/8 with gaps
   logic [31:0] feedback_history [2][HISTORY];  // feedback sample of each reference edge
 
   function automatic logic [31:0] observe_sample(int chain, logic [32:0] sample, logic [32:0] seen);
@@ -537,7 +551,9 @@
         valid[slot] = flood[chain];
         // A flood replaces the observed samples, so that none is left waiting when it ends.
         if (flood[chain] && slot_queue[chain].size() > 0) void'(slot_queue[chain].pop_front());
-        if (!flood[chain] && (beat_gaps[chain] ? slot_count[chain] % 32 < 30 : slot_count[chain] % 16 != gap_slot[chain])
+        // Every slot carries a sample at 600 MHz, so the gap patterns apply only while
+        // fb_clk runs at release 1.2's 15/8 core periods (slot_pattern).
+        if (!flood[chain] && (!slot_gaps || (beat_gaps[chain] ? slot_count[chain] % 32 < 30 : slot_count[chain] % 16 != gap_slot[chain]))
             && slot_queue[chain].size() > 0) begin
           data[32 * slot +: 32] = slot_queue[chain].pop_front();
           if (drop_samples[chain] > 0) begin
@@ -554,6 +570,27 @@
     end
   end
 
+  // FEEDBACK AT THE PINS
+  // Valid samples taken at each fb_clk rising edge, and the first rise of irq
+  // while the overflow flood of one chain is watched.
+  longint fb_samples_in [2] = '{0, 0};
+  int     overflow_watch = -1;                 // chain whose flood is watched, or -1
+  longint overflow_seen_cycle = -1;
+  longint overflow_seen_samples;
+
+  always @(posedge fb_clk) begin
+    for (int chain = 0; chain < 2; chain++) begin
+      fb_samples_in[chain] += (fb_valid[chain][0] === 1'b1) + (fb_valid[chain][1] === 1'b1);
+    end
+  end
+
+  always @(negedge core_clk) begin
+    if (overflow_watch >= 0 && overflow_seen_cycle < 0 && irq === 1'b1) begin
+      overflow_seen_cycle = core_cycle;
+      overflow_seen_samples = fb_samples_in[overflow_watch];
+    end
+  end
+
   // PER-CYCLE MONITOR AND DRIVER
   always @(negedge core_clk) begin
     logic [32:0] seen;
@@ -646,6 +683,28 @@
   // DAC pin to a drained FIFO sample, in samples. The value puts the true lag
   // at -2 to +2 with beat gaps, so that no capture aligns outside the search.
   localparam int FEEDBACK_PATH = 29;
+  localparam int FIFO_WORDS = 64;
+  // The write side sees reads a few cycles late, through the core's Gray register and two
+  // fb_clk flops, and an offered word spends two fb_clk cycles in the input register and the
+  // packer before it is written. An allowance of eight words covers both.
+  localparam int OVERFLOW_EXCESS = FIFO_WORDS - 8;
+  // The lag search judges its first window about 25 cycles after draining sample 496 and
+  // decides 452 cycles later, so at one sample a core cycle pairing starts with the word of
+  // sample 974. A capture of 1376 samples at PAIR_SPACING 2 then takes the older sample of each
+  // of its last 201 words. The decision can fall a cycle either side of a word's arrival, so
+  // the first word paired can move by one, and the end is fixed by CAPTURE_LEN. At a fixed
+  // phase no word is passed over, which leaves 200 to 202 pairs.
+  localparam int PHASE_CAPTURE_LEN = 1376;
+  localparam int PHASE_PAIRS = 201;
+  localparam int PHASE_PAIRS_LOW = PHASE_PAIRS - 1;
+  localparam int PHASE_PAIRS_HIGH = PHASE_PAIRS + 1;
+  // A receiver 0.5% fast gains one word on the core every 100 words, so the 201 words of a
+  // capture's pairing bring two words back to back twice. Each time the second word is taken in
+  // the next cycle when the ring is free then, and passed over when it is written, so those
+  // captures may lose up to two more words.
+  localparam int FAST_STEPS = 2;
+  localparam real FAST_RATIO = 1.99;
+  localparam int FAST_PAIRS_LOW = PHASE_PAIRS_LOW - 2;
   localparam logic [31:0] EST_EVENTS = (32'b1 << EV_EST_DONE) | (32'b1 << EV_EST_ERROR);
   localparam logic [5:0] UPDATE_EVENTS = 6'b011011;      // chain events that an update can raise
   logic [31:0] update_events;                  // may-bits that the running update added
@@ -1701,11 +1760,25 @@
       check_swap_index(chain);
     endtask
 
+    // FEEDBACK SLOT PATTERN
+    // Release 1.2's pattern runs fb_clk at 15/8 core periods and leaves one slot in 16 empty,
+    // or one beat in 32 with beat_gaps, so the packer meets lone samples and changes alignment.
+    // The grade's pattern runs fb_clk at fb_ratio with every slot valid, unless the run has
+    // +slot_gaps.
+    static task automatic slot_pattern(bit gaps);
+      slot_gaps = gaps || run_gaps;
+      fb_period = core_period * (gaps ? 15.0 / 8.0 : fb_ratio);
+    endtask
+
     static task automatic test_workload();
       int code;
       logic [31:0] status;
       longint start_cycle;
       longint valid_before [2];
+      longint slots_before [2];
+      longint sent_before [2];
+      longint slots;
+      longint sent;
       real image_before;
       real after;
       real rate;
@@ -1731,6 +1804,10 @@
         set_source(chain, 1'b1);
       end
       estimator_config(8, 2, 'h80);
+      for (int chain = 0; chain < 2; chain++) begin
+        slots_before[chain] = slot_count[chain];
+        sent_before[chain] = feedback_sent[chain];
+      end
 
       for (int round = 0; round < 2; round++) begin
         for (int chain = 0; chain < 2; chain++) begin
@@ -1748,6 +1825,14 @@
       end
       check_events("after the updates");
 
+      // feedback in every slot through both rounds
+      for (int chain = 0; chain < 2; chain++) begin
+        slots = slot_count[chain] - slots_before[chain];
+        sent = feedback_sent[chain] - sent_before[chain];
+        note($sformatf("feedback samples per slot %0.4f (chain %0d, %0d samples in %0d slots)", real'(sent) / real'(slots), chain, sent, slots));
+        if (!run_gaps && sent != slots) fail($sformatf("chain %0d: %0d of %0d feedback slots empty during the updates", chain, slots - sent, slots));
+      end
+
       rate = real'(dac_valid_count[0] - valid_before[0] + dac_valid_count[1] - valid_before[1]) / (2.0 * real'(core_cycle - start_cycle));
       $display("FIGURE samples_per_cycle %0.3f", rate);
       if (rate < 0.999) fail($sformatf("%0.4f corrected samples per chain per cycle", rate));
@@ -1757,6 +1842,44 @@
       check_ring(0, 8);
     endtask
 
+    // TEST: UPDATES ON RELEASE 1.2'S SLOT PATTERN
+    // Two rounds of updates as in the workload, with fb_clk at 15/8 core periods, one beat in
+    // 32 empty on chain 0 and one slot in 16 on chain 1. Lone samples then meet held ones and
+    // the packer changes alignment at every seed, which the 600 MHz pattern never does.
+    static task automatic test_gap_updates();
+      int code;
+      logic [31:0] status;
+      real image_before;
+      real after;
+      for (int chain = 0; chain < 2; chain++) traffic(chain, SOURCE_DISK);
+      beat_gaps[0] = 1'b1;
+      slot_pattern(1'b1);
+      for (int chain = 0; chain < 2; chain++) begin
+        observe_chain(chain, 100);
+        capture_config(chain, 2048, 2, 32'd200000);
+        software_swap(chain, random_bank(1));
+        set_source(chain, 1'b1);
+      end
+      estimator_config(8, 2, 'h80);
+
+      for (int round = 0; round < 2; round++) begin
+        for (int chain = 0; chain < 2; chain++) begin
+          image_before = worst_image(chain, bank_model[chain].active, 8'hFF);
+          run_update(chain, 0, code, status);
+          expect_code($sformatf("chain %0d gap round %0d", chain, round), code, EST_UPDATED);
+          if (status[15:8] !== 8'hFF) fail($sformatf("chain %0d: MEASURED_BINS 0x%02h with every bin filled", chain, status[15:8]));
+          after = worst_image(chain, bank_model[chain].active, 8'hFF);
+          note($sformatf("chain %0d gap round %0d: worst image %0.1f dBc before, %0.1f dBc after", chain, round, decibels(image_before), decibels(after)));
+        end
+      end
+      slot_pattern(1'b0);
+      for (int chain = 0; chain < 2; chain++) begin
+        after = worst_image(chain, bank_model[chain].active, 8'hFF);
+        if (after > IMAGE_LIMIT) fail($sformatf("chain %0d: image %0.1f dBc after two updates on gap slots, limit %0.1f dBc", chain, decibels(after), decibels(IMAGE_LIMIT)));
+      end
+      check_events("after the updates on gap slots");
+    endtask
+
     // TEST: SWAP
     static task automatic test_swap();
       int counts [8];
@@ -2553,6 +2676,10 @@
       end
       estimator_config(8, 1, 'h80);
 
+      // The first three updates see release 1.2's slot pattern, so that a lone sample meets a
+      // held one and the packer changes alignment. The rest see the grade's.
+      slot_pattern(1'b1);
+
       // all eight bins, levels in a different window of each bin
       image_re[0] = '{0.060, -0.045, 0.030};
       image_im[0] = '{-0.035, 0.050, -0.020};
@@ -2568,6 +2695,7 @@
       bin_pattern(1, 8'hFF, 1'b1);
       exact_update("chain 1, eight bins, mu 1/2", 1, 1, model);
       exact_update("chain 1, second step, mu 1/4", 1, 2, model);
+      slot_pattern(1'b0);
 
       // empty bins at a large MIN_WEIGHT and at none
       bin_pattern(0, 8'b1010_1101, 1'b1);
@@ -2835,6 +2963,9 @@
       int total;
       longint cycles;
       int length;
+      logic [31:0] enable_before;
+      longint flood_cycle;
+      longint flood_samples;
       traffic(chain, SOURCE_DISK, 512, 3900);
       observe_chain(chain, 100);
       capture_config(chain, 2048, 2, 32'd200000);
@@ -2933,18 +3064,28 @@
       check_events("FIFO_CLEAR outside a capture");
 
       // Overflow needs feedback words faster than the core drains them, so the
-      // observation path floods every slot on a clock of 0.8 ns. That is
-      // above the specified 600 MHz but leaves the drops about 8 ns apart,
-      // which the event crossing is built for.
+      // observation path floods every slot on a clock of 0.9 core periods, which
+      // is 1.0's 0.8 ns scaled. That is above the specified 600 MHz but leaves
+      // the drops about nine core cycles apart, which the event crossing is built for.
       capture_config(chain, 4096, 2, 32'd200000);
       start_update(chain, 0);
       wait_capturing(chain);
       irq_may |= chain_events(chain, 6'b100000);
+      enable_before = axi_register[REG_IRQ_ENABLE];
+      reg_write(REG_IRQ_ENABLE, chain_events(chain, 6'b100000));
+      if (irq !== 1'b0) fail($sformatf("chain %0d: irq high with only OVERFLOW enabled before the flood", chain));
+      overflow_seen_cycle = -1;
+      flood_cycle = core_cycle;
+      flood_samples = fb_samples_in[chain];
+      overflow_watch = chain;
       flood[chain] = 1'b1;
-      fb_period = 0.8;
+      fb_period = 0.9 * core_period;
       wait_cycles(900);
       flood[chain] = 1'b0;
-      fb_period = core_period * 15.0 / 8.0;
+      fb_period = core_period * fb_ratio;
+      overflow_watch = -1;
+      reg_write(REG_IRQ_ENABLE, enable_before);
+      overflow_fill_check(chain, flood_cycle, flood_samples);
       wait_update(code, status);
       conclude_update(chain, code, status);
       irq_must |= chain_events(chain, 6'b100000);
@@ -2959,10 +3100,10 @@
       for (int burst = 0; burst < 3; burst++) begin
         irq_may |= chain_events(chain, 6'b100000);
         flood[chain] = 1'b1;
-        fb_period = 0.8;
+        fb_period = 0.9 * core_period;
         wait_cycles(150 + 37 * burst);
         flood[chain] = 1'b0;
-        fb_period = core_period * 15.0 / 8.0;
+        fb_period = core_period * fb_ratio;
         wait_cycles(20);
         clear_events();
         irq_may &= ~chain_events(chain, 6'b100000);
@@ -3000,6 +3141,27 @@
       check_events("captures");
     endtask
 
+    // OVERFLOW AGAINST THE FIFO DEPTH
+    // The core drains at most one word a cycle, so the FIFO can hold its 64 words only once
+    // the words offered at the pins since the flood began exceed the core cycles since then
+    // by nearly as many.
+    static function automatic void overflow_fill_check(int chain, longint flood_cycle, longint flood_samples);
+      longint cycles;
+      longint words;
+      longint excess;
+      if (overflow_seen_cycle < 0) begin
+        fail($sformatf("chain %0d: no OVERFLOW at irq during the flood", chain));
+        return;
+      end
+      cycles = overflow_seen_cycle - flood_cycle;
+      words = (overflow_seen_samples - flood_samples) / 2;
+      excess = words - cycles;
+      note($sformatf("chain %0d: OVERFLOW at irq %0d cycles into the flood, %0d words offered, %0d above the drain", chain, cycles, words, excess));
+      if (excess < OVERFLOW_EXCESS) begin
+        fail($sformatf("chain %0d: OVERFLOW with %0d words offered above the drain, so the FIFO held fewer than %0d", chain, excess, FIFO_WORDS));
+      end
+    endfunction
+
     static task automatic expect_capture(int chain, int capture_code);
       logic [31:0] status;
       int counts [8];
@@ -4764,6 +4926,131 @@
       for (int chain = 0; chain < 2; chain++) flood[chain] = 1'b0;
     endtask
 
+    // TEST: PAIRING AT EVERY FEEDBACK PHASE
+    // Before each pair of captures fb_clk is held back by a sixteenth of a core period, so
+    // 32 steps cover both core cycles of a feedback word. The references repeat 63 samples,
+    // one level a bin in turn over bins 1 to 7, so pairs every second or every fourth sample
+    // share out evenly and no bin fills. MIN_PAIRS 33 leaves every bin unmeasured, so the
+    // update ends with code 2 and the banks stay as they are.
+    static task automatic test_pair_phase();
+      int code;
+      logic [31:0] status;
+      logic [31:0] chain_status;
+      int counts [8];
+      int total;
+      int fewest [2];
+      int most [2];
+      int below [2];
+      bit fast;
+      real phase;
+      for (int chain = 0; chain < 2; chain++) begin
+        pattern[chain].delete();
+        for (int index = 0; index < 63; index++) begin
+          phase = ($urandom % 65536) * 6.283185307179586 / 65536.0;
+          pattern[chain].push_back(polar_sample(512 * (index % 7 + 1) + 256, phase));
+        end
+        traffic(chain, SOURCE_PATTERN);
+        observe_chain(chain, 100);
+        capture_config(chain, PHASE_CAPTURE_LEN, 2, 32'd1000);
+      end
+      estimator_config(33, 1, 'h80);
+      fewest = '{PHASE_CAPTURE_LEN, PHASE_CAPTURE_LEN};
+      most = '{0, 0};
+      below = '{0, 0};
+
+      // The last steps run fb_clk slightly fast, so that two words reach the pairing unit back
+      // to back about once in each capture and it takes them in consecutive cycles.
+      for (int step = 0; step < 32 + FAST_STEPS; step++) begin
+        fast = step >= 32;
+        if (step > 0 && !fast) fb_stretch = core_period / 16.0;
+        if (step == 32) fb_period = core_period * FAST_RATIO;
+        wait_cycles(4);
+        for (int chain = 0; chain < 2; chain++) begin
+          run_update(chain, 0, code, status);
+          expect_code($sformatf("chain %0d capture at phase step %0d", chain, step), code, EST_FEW_BINS);
+          read_status(chain, chain_status);
+          if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("chain %0d: capture at phase step %0d ended with code %0d", chain, step, chain_status[7:4]));
+          read_counts(chain, counts);
+          total = 0;
+          foreach (counts[b]) begin
+            total += counts[b];
+            if (counts[b] == 32) fail($sformatf("chain %0d: bin %0d filled at phase step %0d", chain, b, step));
+          end
+          if (verbose) note($sformatf("chain %0d phase step %0d: %0d pairs (%s)", chain, step, total, count_list(counts)));
+          if (total < fewest[fast]) fewest[fast] = total;
+          if (total > most[fast]) most[fast] = total;
+          if (total < PHASE_PAIRS) below[fast]++;
+          if (total < (fast ? FAST_PAIRS_LOW : PHASE_PAIRS_LOW) || total > PHASE_PAIRS_HIGH) begin
+            fail($sformatf("chain %0d: a capture of %0d samples at PAIR_SPACING 2 made %0d pairs at phase step %0d, expected %0d to %0d",
+                           chain, PHASE_CAPTURE_LEN, total, step, fast ? FAST_PAIRS_LOW : PHASE_PAIRS_LOW, PHASE_PAIRS_HIGH));
+          end
+        end
+      end
+      fb_period = core_period * fb_ratio;
+      note($sformatf("pairs per capture %0d to %0d over 32 feedback phases", fewest[0], most[0]));
+      note($sformatf("pairs per capture %0d to %0d with fb_clk at %0.3f core periods", fewest[1], most[1], FAST_RATIO));
+      note($sformatf("captures below %0d pairs: %0d of 64 at the 32 phases, %0d of %0d fast", PHASE_PAIRS, below[0], below[1], 2 * FAST_STEPS));
+    endtask
+
+    // TEST: EXACT UPDATES WITH TAKES IN CONSECUTIVE CYCLES
+    // fb_clk at 1.99 core periods brings two feedback words to the pairing unit back to back
+    // about every 100 words, and at PAIR_SPACING 2 the second is taken in the next cycle when
+    // the ring is free then. As in the constant-image case of est_errors, an image of 1/8 on
+    // samples that are multiples of 8 makes every correct pair measure d = 1/8, so a pair whose
+    // feedback came from another word moves its bin's ratio far beyond the tolerance. Bin 7
+    // fills slowly, so the collection runs over several captures.
+    static task automatic test_pair_exact();
+      int code;
+      logic [31:0] status;
+      int counts [8];
+      int error_re;
+      int error_im;
+      real ratio_before;
+      ratio_before = fb_ratio;
+      fb_ratio = FAST_RATIO;
+      slot_pattern(1'b0);
+      for (int chain = 0; chain < 2; chain++) begin
+        observe_chain(chain, 100);
+        set_source(chain, 1'b0);
+        software_swap(chain, '0);
+        set_source(chain, 1'b1);
+        for (int k = 0; k < 3; k++) begin
+          image_re[chain][k] = 0.0;
+          image_im[chain][k] = 0.0;
+        end
+        image_re[chain][0] = 0.125;
+        gain_re[chain] = 1.0;
+        gain_im[chain] = 0.0;
+        sample_grain[chain] = 16'h0007;
+        traffic(chain, SOURCE_DISK, 0, 3600);
+        capture_config(chain, 4096, 2, 32'd200000);
+      end
+      estimator_config(8, 15, 'h80);
+
+      for (int chain = 0; chain < 2; chain++) begin
+        run_update(chain, 0, code, status);
+        read_counts(chain, counts);
+        expect_code($sformatf("chain %0d: constant image with fb_clk at %0.3f core periods", chain, FAST_RATIO), code, EST_UPDATED);
+        if (status[15:8] !== 8'hFF) begin
+          fail($sformatf("chain %0d: constant image measured bins 0x%02h with fb_clk at %0.3f core periods, bin counts %s", chain, status[15:8], FAST_RATIO, count_list(counts)));
+          continue;
+        end
+        for (int k = 0; k <= order; k++) begin
+          error_re = sext18(bank_model[chain].active.re[k]) - (k == 0 ? -16384 : 0);
+          error_im = sext18(bank_model[chain].active.im[k]);
+          note($sformatf("chain %0d, fb_clk at %0.3f core periods: c%0d off by (%0d, %0d) units of 2^-17", chain, FAST_RATIO, k, error_re, error_im));
+          if (error_re > PRECISION || error_re < -PRECISION || error_im > PRECISION || error_im < -PRECISION) begin
+            fail($sformatf("chain %0d: constant image of 1/8 with fb_clk at %0.3f core periods gave c%0d = (%0d, %0d)", chain, FAST_RATIO, k,
+                           sext18(bank_model[chain].active.re[k]), sext18(bank_model[chain].active.im[k])));
+          end
+        end
+      end
+
+      fb_ratio = ratio_before;
+      slot_pattern(1'b0);
+      check_events("exact updates with the receiver fast");
+    endtask
+
     // TEST: CORE RESET RELEASE EDGE
     // A C register read starts one axi edge before, and at, the edge from which RESET_STATUS[0]
     // is clear: edge 6 when core_rst_n rises in the first core cycle of an axi cycle, edge 7 when
@@ -4919,6 +5206,9 @@
         "survivors": steps::test_survivors();
         "fb_stall": steps::test_fb_stall();
         "fb_reset_long": steps::test_fb_reset_long();
+        "pair_phase": steps::test_pair_phase();
+        "gap_updates": steps::test_gap_updates();
+        "pair_exact": steps::test_pair_exact();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       errors_before = error_count;
