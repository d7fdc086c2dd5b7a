diff --git a/tb/iqc_model.sv b/tb/iqc_model.sv
index 55023a9..83a15eb 100644
--- a/tb/iqc_model.sv
+++ b/tb/iqc_model.sv
@@ -60,6 +60,16 @@ package iqc_model_pkg;
   localparam int CAP_FREEZE    = 5;
   localparam int CAP_REFUSED   = 6;
 
+  // BIN OUTCOMES, BY THE STEP OF THE RATIO THAT EXCLUDED THE BIN
+  localparam int BIN_MEASURED     = 0;
+  localparam int BIN_FEW_PAIRS    = 1;
+  localparam int BIN_NO_POWER     = 2;        // R11 = 0
+  localparam int BIN_NO_CROSS     = 3;        // p1 = p2 = 0
+  localparam int BIN_SINGULAR     = 4;        // condition test
+  localparam int BIN_ZERO_DIVISOR = 5;        // v = 0
+  localparam int BIN_SATURATED    = 6;        // D = 0 or |N| >= D
+  localparam int BIN_NO_WEIGHT    = 7;
+
   localparam int MAX_ORDER = 4;
 
   function automatic int unsigned chain_reg(int chain, int unsigned offset);
@@ -335,6 +345,7 @@ package iqc_model_pkg;
     logic [7:0] measured;
     bank_t shadow;
     wide_t ratio [8][2];
+    int outcome [8];
     wide_t weight [8];
     wide_t total_power [8];
     wide_t polynomial [MAX_ORDER + 1][2];      // P_k in units of 2^-28
@@ -360,6 +371,7 @@ package iqc_model_pkg;
       wide_t a, b_re, b_im, q1_re, q1_im, q2_re, q2_im;
       wide_t n_re, n_im, v_re, v_im, big_n_re, big_n_im, big_d;
       int shift;
+      outcome[b] = BIN_FEW_PAIRS;
       if (pairs[b].size() == 0 || pairs[b].size() < min_pairs) return 1'b0;
 
       // sums
@@ -387,11 +399,13 @@ package iqc_model_pkg;
       total_power[b] = r11;
 
       // normalized correlations and cross terms
+      outcome[b] = BIN_NO_POWER;
       if (r11 == 0) return 1'b0;
       shift = bit_length(r11) - 23;
       a = shift_by(r11, shift);
       b_re = shift_by(r12_re, shift);
       b_im = shift_by(r12_im, shift);
+      outcome[b] = BIN_NO_CROSS;
       if (p1_re == 0 && p1_im == 0 && p2_re == 0 && p2_im == 0) return 1'b0;
       shift = bit_length(larger(larger(p1_re, p1_im), larger(p2_re, p2_im))) - 23;
       q1_re = shift_by(p1_re, shift);
@@ -400,6 +414,7 @@ package iqc_model_pkg;
       q2_im = shift_by(p2_im, shift);
 
       // condition
+      outcome[b] = BIN_SINGULAR;
       if (a * a - b_re * b_re - b_im * b_im <= 64 * (cond_frac == 0 ? 1 : cond_frac) * ((a * a) >>> 22)) return 1'b0;
 
       // numerator and divisor
@@ -407,6 +422,7 @@ package iqc_model_pkg;
       n_im = a * q2_im - (b_re * q1_im - b_im * q1_re);
       v_re = a * q1_re - (b_re * q2_re - b_im * q2_im);
       v_im = a * q1_im - (b_re * q2_im + b_im * q2_re);
+      outcome[b] = BIN_ZERO_DIVISOR;
       if (v_re == 0 && v_im == 0) return 1'b0;
       shift = bit_length(larger(larger(n_re, n_im), larger(v_re, v_im))) - 23;
       n_re = shift_by(n_re, shift);
@@ -418,9 +434,11 @@ package iqc_model_pkg;
       big_n_re = n_re * v_re + n_im * v_im;
       big_n_im = n_im * v_re - n_re * v_im;
       big_d = v_re * v_re + v_im * v_im;
+      outcome[b] = BIN_SATURATED;
       if (big_d == 0 || larger(big_n_re, 0) >= big_d || larger(big_n_im, 0) >= big_d) return 1'b0;
       ratio[b][0] = divide_toward_zero(big_n_re <<< 17, big_d);
       ratio[b][1] = divide_toward_zero(big_n_im <<< 17, big_d);
+      outcome[b] = BIN_MEASURED;
       return 1'b1;
     endfunction
 
@@ -457,6 +475,7 @@ package iqc_model_pkg;
       for (int b = 0; b < 8; b++) begin
         if (measured[b]) weight[b] = shift_by(total_power[b], largest - 16);
         if (!measured[b] || weight[b] == 0) begin
+          if (measured[b]) outcome[b] = BIN_NO_WEIGHT;
           measured[b] = 1'b0;
           weight[b] = min_weight;
           ratio[b][0] = 0;
@@ -649,22 +668,39 @@ package iqc_model_pkg;
     return x >>> 6;
   endfunction
 
-  // One window of 32 used samples: reference magnitudes by lag -4 to +4 and the
-  // feedback magnitudes. Returns 0 when the window fails its energy check.
-  function automatic bit lag_window(int reference [32][9], int feedback [32], logic [31:0] min_energy,
-                                    output int lag, output bit none);
-    longint correlation [9];
+  // One window of 32 used samples: the references of lags -4 to +4 and the feedback
+  // samples, {q, i}. Returns 0 when the window fails its energy check.
+  function automatic bit lag_window(logic [31:0] reference [32][9], logic [31:0] feedback [32],
+                                    logic [31:0] min_energy, output int lag, output bit none);
+    longint real_part [9];
+    longint imag_part [9];
+    longint power [9];
     longint energy [9];
     logic [79:0] left;
     logic [79:0] right;
     int best;
+    int x_i;
+    int x_q;
+    int z_i;
+    int z_q;
+    int a;
     for (int k = 0; k < 9; k++) begin
-      correlation[k] = 0;
+      real_part[k] = 0;
+      imag_part[k] = 0;
       energy[k] = 0;
       for (int j = 0; j < 32; j++) begin
-        correlation[k] += longint'(reference[j][k]) * longint'(feedback[j]);
-        energy[k] += longint'(reference[j][k]) * longint'(reference[j][k]);
+        x_i = sext16(reference[j][k][15:0]) >>> 6;
+        x_q = sext16(reference[j][k][31:16]) >>> 6;
+        z_i = (sext16(feedback[j][15:0]) + 128) >>> 8;
+        z_q = (sext16(feedback[j][31:16]) + 128) >>> 8;
+        if (z_i > 127) z_i = 127;
+        if (z_q > 127) z_q = 127;
+        real_part[k] += longint'(x_i * z_i + x_q * z_q);
+        imag_part[k] += longint'(x_i * z_q - x_q * z_i);
+        a = lag_magnitude(reference[j][k]);
+        energy[k] += longint'(a) * longint'(a);
       end
+      power[k] = real_part[k] * real_part[k] + imag_part[k] * imag_part[k];
     end
     lag = 0;
     none = 1'b1;
@@ -673,8 +709,8 @@ package iqc_model_pkg;
     end
     best = 0;
     for (int k = 1; k < 9; k++) begin
-      left = 80'(correlation[k]) * 80'(correlation[k]) * 80'(energy[best]);
-      right = 80'(correlation[best]) * 80'(correlation[best]) * 80'(energy[k]);
+      left = 80'(power[k]) * 80'(energy[best]);
+      right = 80'(power[best]) * 80'(energy[k]);
       if (left > right) best = k;
     end
     if (best != 0 && best != 8) begin
diff --git a/tb/iqc_tb.sv b/tb/iqc_tb.sv
index 7d2f5e6..8046d72 100644
--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -483,7 +483,7 @@ module iqc_tb;
   int drop_samples [2];                        // feedback samples the observation path loses
   int noise_lsb [2];
   bit image_step [2];                          // image +0.3 below half scale and -0.3 above
-  bit image_only [2];                          // z = g h conj(y), with no direct term
+  logic [7:0] image_only [2];                  // bins of z = g h conj(y), with no direct term
   bit beat_gaps [2];                           // the gap is one whole beat in every 32 slots
   logic [31:0] feedback_history [2][HISTORY];  // feedback sample of each reference edge
 
@@ -510,7 +510,7 @@ module iqc_tb;
     y_im = real'(sext16(seen[31:16]));
     t_re = h_re * y_re + h_im * y_im;
     t_im = h_im * y_re - h_re * y_im;
-    if (!image_only[chain]) begin
+    if (!image_only[chain][bin_of(sext16(sample[15:0]), sext16(sample[31:16]))]) begin
       t_re += y_re;
       t_im += y_im;
     end
@@ -1241,7 +1241,7 @@ module iqc_tb;
         tone_phase[chain] = 0.0;
         first_valid_in[chain] = -1;
         image_step[chain] = 1'b0;
-        image_only[chain] = 1'b0;
+        image_only[chain] = '0;
         beat_gaps[chain] = 1'b0;
         sample_grain[chain] = '0;
         saw_jitter[chain] = 0;
@@ -1620,6 +1620,13 @@ module iqc_tb;
       end
     endtask
 
+    static function automatic string count_list(int counts [8]);
+      string text;
+      text = $sformatf("%0d", counts[0]);
+      for (int b = 1; b < 8; b++) text = $sformatf("%s %0d", text, counts[b]);
+      return text;
+    endfunction
+
     static task automatic read_status(int chain, output logic [31:0] status);
       reg_read(chain_reg(chain, CH_STATUS), status);
     endtask
@@ -1953,6 +1960,110 @@ module iqc_tb;
       check_events("source change in mid-load");
     endtask
 
+    // CASES ON ALIGNED CAPTURES
+    // Bins 0 to 2 of the limits pattern get feedback of zero (case 0), a pure
+    // image (case 1, zero divisor) or an image of 1.5 (case 2, saturated
+    // ratio), so that no bin is measured. Case 3 adds K bins with an image of
+    // 1/8 to case 1, so that a bin wrongly measured shows in the fit.
+    // An image of 1.5 hides the true lag from the search in about one window
+    // of a hundred, and the bins are then measured from unrelated pairs. So
+    // each capture starts on a planned edge at a known true lag, its search
+    // sees z = x, and the case takes over at reference n0 - D + 720, between
+    // window 0 (up to n0 - D + 500) and the first pair (some 450 later).
+    localparam int SWITCH_AFTER_WINDOW = 720;
+
+    // Feedback of a case, and z = x for any other variant.
+    static function automatic void case_feedback(int chain, int variant);
+      gain_re[chain] = variant == 0 ? 0.0 : 1.0;
+      gain_im[chain] = 0.0;
+      for (int k = 0; k < 3; k++) begin
+        image_re[chain][k] = 0.0;
+        image_im[chain][k] = 0.0;
+      end
+      image_re[chain][0] = variant == 1 ? 1.0 : variant == 2 ? 1.5 : variant == 3 ? 0.125 : 0.0;
+      image_only[chain] = variant == 1 ? 8'hFF : variant == 3 ? 8'h07 : 8'h00;
+    endfunction
+
+    static task automatic aligned_case(int chain, int variant, int phase, int origin, int feedback_origin);
+      string what;
+      logic [7:0] mask;
+      int true_lag;
+      int delay;
+      longint command_edge;
+      longint switch_edge;
+      int lag;
+      bit none;
+      int pairs;
+      int model_lag;
+      bit model_none;
+      int counts [8];
+      int outcome;
+      logic [31:0] status;
+      iqc_fit_model model;
+      what = $sformatf("chain %0d, case %0d", chain, variant);
+      true_lag = variant % 3 - 1;
+      delay = origin - feedback_origin - true_lag;
+      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'(delay));
+
+      // Pattern samples are multiples of 8, so that an image of 1/8 is exact.
+      mask = variant == 3 ? 8'h07 | 8'((1 << (order + 1)) - 1) << 3 : 8'h07;
+      bin_pattern(chain, mask);
+      foreach (pattern[chain][position]) pattern[chain][position] &= ~33'h0_0007_0007;
+      case_feedback(chain, variant);
+      model = pattern_fit(chain, bank_model[chain].active);
+
+      // lag search on z = x, then the case
+      traffic(chain, SOURCE_DISK, 10, 1500);
+      case_feedback(chain, -1);
+      plan_start(phase, 60, command_edge);
+      switch_edge = command_edge + origin - delay + SWITCH_AFTER_WINDOW;
+      fork
+        start_at(chain, command_edge, lag, none, pairs, model.code);
+        begin
+          wait_cycles(int'(switch_edge - core_cycle));
+          traffic(chain, SOURCE_PATTERN);
+          case_feedback(chain, variant);
+        end
+      join
+
+      // aligned capture
+      if (!expected_lag(chain, command_edge + origin - delay, command_edge + feedback_origin, 32'd1, model_lag, model_none)) begin
+        fail($sformatf("%s: window 0 below the energy threshold", what));
+      end
+      if (lag != model_lag || none != model_none) begin
+        fail($sformatf("%s: LAG %0d, LAG_NONE %b, the window rules give %0d, %b", what, lag, none, model_lag, model_none));
+      end
+      if (none || lag != true_lag) begin
+        fail($sformatf("%s: misaligned capture, LAG %0d and LAG_NONE %b at true lag %0d", what, lag, none, true_lag));
+      end
+
+      // every pattern pair in its bin, each bin ended at the case's step, and the update as the model's
+      read_counts(chain, counts);
+      reg_read(REG_EST_STATUS, status);
+      outcome = variant == 0 ? BIN_NO_CROSS : variant == 2 ? BIN_SATURATED : BIN_ZERO_DIVISOR;
+      for (int b = 0; b < 8; b++) begin
+        if (counts[b] != model.pairs[b].size()) fail($sformatf("%s: bin %0d holds %0d pairs, the pattern %0d", what, b, counts[b], model.pairs[b].size()));
+        if (mask[b] && model.outcome[b] != (b < 3 ? outcome : BIN_MEASURED)) begin
+          fail($sformatf("%s: the model ends bin %0d with outcome %0d", what, b, model.outcome[b]));
+        end
+      end
+      if (model.measured !== (mask & 8'hF8)) fail($sformatf("%s: the model measures bins 0x%02h", what, model.measured));
+      if (status[15:8] !== model.measured) begin
+        fail($sformatf("MEASURED_BINS 0x%02h in case %0d, the pattern gives 0x%02h", status[15:8], variant, model.measured));
+      end
+      if (model.code == EST_UPDATED) begin
+        for (int k = 0; k <= order; k++) begin
+          if (bank_model[chain].shadow.re[k] !== model.shadow.re[k] || bank_model[chain].shadow.im[k] !== model.shadow.im[k]) begin
+            fail($sformatf("%s: shadow c%0d = (%0d, %0d), the pattern gives (%0d, %0d)", what, k,
+                           sext18(bank_model[chain].shadow.re[k]), sext18(bank_model[chain].shadow.im[k]),
+                           sext18(model.shadow.re[k]), sext18(model.shadow.im[k])));
+          end
+        end
+      end
+      note($sformatf("%s: LAG %0d at true lag %0d, code %0d, MEASURED_BINS 0x%02h, bin counts %s", what, lag, true_lag,
+                     int'(status[7:4]), status[15:8], count_list(counts)));
+    endtask
+
     // TEST: ESTIMATOR ERRORS
     static task automatic test_est_errors();
       int code;
@@ -1965,6 +2076,8 @@ module iqc_tb;
       int ci_after;
       real moved;
       bit placed;
+      int origin;
+      int feedback_origin;
       traffic(0, SOURCE_DISK);
       traffic(1, SOURCE_RANDOM);
       observe_chain(0, 100);
@@ -2038,32 +2151,24 @@ module iqc_tb;
       skip_bin[0] = -1;
       check_events("estimator errors");
 
-      // Feedback of zero, a pure image of small samples (zero divisor) and an
-      // image above 1 (saturated ratio) leave every bin unmeasured.
+      // cases on aligned captures
+      fixed_slots[1] = 1'b1;
       observe_chain(1, 100);
-      capture_config(1, 2048, 2, 32'd200000);
       set_source(1, 1'b1);
+      capture_config(1, 1000, 16, 32'd1);
+      estimator_config(33, 1, 'h80);
+      align_chain(1, 7, origin, feedback_origin);
+      capture_config(1, 4096, LIMIT_SPACING, 32'd1);
       estimator_config(8, 1, 'h80);
-      for (int variant = 0; variant < 3; variant++) begin
-        for (int k = 0; k < 3; k++) begin
-          image_re[1][k] = 0.0;
-          image_im[1][k] = 0.0;
-        end
-        gain_re[1] = variant == 0 ? 0.0 : 1.0;
-        gain_im[1] = 0.0;
-        image_only[1] = variant == 1;
-        image_re[1][0] = variant == 0 ? 0.0 : variant == 1 ? 1.0 : 1.5;
-        traffic(1, SOURCE_DISK, 10, variant == 1 ? 60 : 1500);
-        run_update(1, 0, code, status);
-        expect_code($sformatf("unmeasurable bins, case %0d", variant), code, EST_FEW_BINS);
-        if (status[15:8] !== 8'h00) fail($sformatf("MEASURED_BINS 0x%02h in unmeasurable case %0d", status[15:8], variant));
-      end
-      image_only[1] = 1'b0;
+      for (int variant = 0; variant < 4; variant++) aligned_case(1, variant, 7, origin, feedback_origin);
+      image_only[1] = '0;
 
       // A constant image of 1/8 on samples that are multiples of 8 makes every
       // feedback sample exact, so every bin measures d = 1/8 and one update at
       // mu = 1 gives c = -1/8 at every level. The tolerance covers the 2^-14
       // truncation of each ratio, carried through the fit to powers of u.
+      // Bin 7 gets only levels 3584 to 3600, so the collection runs until
+      // every bin is full. A bin left short would enter the fit at d = 0.
       for (int chain = 0; chain < 2; chain++) begin
         set_source(chain, 1'b0);
         software_swap(chain, '0);
@@ -2080,10 +2185,15 @@ module iqc_tb;
         traffic(chain, SOURCE_DISK, 0, 3600);
         capture_config(chain, 4096, 2, 32'd200000);
       end
-      estimator_config(8, 4, 'h80);
+      estimator_config(8, 15, 'h80);
       for (int chain = 0; chain < 2; chain++) begin
         run_update(chain, 0, code, status);
         expect_code($sformatf("chain %0d: constant image", chain), code, EST_UPDATED);
+        if (status[15:8] !== 8'hFF) begin
+          read_counts(chain, counts);
+          fail($sformatf("chain %0d: constant image measured bins 0x%02h, bin counts %s", chain, status[15:8], count_list(counts)));
+          continue;
+        end
         for (int k = 0; k <= order; k++) begin
           int error_re;
           int error_im;
@@ -3029,7 +3139,8 @@ module iqc_tb;
       command_edge = core_cycle + 30 * ((lead + 29) / 30);
     endtask
 
-    static task automatic start_at(int chain, longint command_edge, output int lag, output bit none, output int pairs);
+    static task automatic start_at(int chain, longint command_edge, output int lag, output bit none, output int pairs,
+                                   input int expected = EST_FEW_BINS);
       int code;
       logic [31:0] status;
       logic [31:0] chain_status;
@@ -3042,7 +3153,7 @@ module iqc_tb;
       update_start = last_response_cycle;
       wait_update(code, status);
       conclude_update(chain, code, status);
-      expect_code("capture on a planned edge", code, EST_FEW_BINS);
+      expect_code("capture on a planned edge", code, expected);
       read_status(chain, chain_status);
       if (chain_status[7:4] !== 4'(CAP_DONE)) fail($sformatf("chain %0d: capture on a planned edge ended with code %0d", chain, chain_status[7:4]));
       lag = int'($signed(chain_status[15:12]));
@@ -3056,17 +3167,17 @@ module iqc_tb;
     // and whose feedback sample 0 observed the reference at edge first_feedback.
     static function automatic bit expected_lag(int chain, longint first_reference, longint first_feedback,
                                                logic [31:0] min_energy, output int lag, output bit none);
-      int reference_magnitude [32][9];
-      int feedback_magnitude [32];
+      logic [31:0] reference_sample [32][9];
+      logic [31:0] feedback_sample [32];
       logic [32:0] sample;
       for (int j = 0; j < 32; j++) begin
         for (int k = 0; k < 9; k++) begin
           sample = reference(chain, first_reference + 16 * j + 4 - k);
-          reference_magnitude[j][k] = lag_magnitude(sample[31:0]);
+          reference_sample[j][k] = sample[31:0];
         end
-        feedback_magnitude[j] = lag_magnitude(feedback_history[chain][(first_feedback + 16 * j) % HISTORY]);
+        feedback_sample[j] = feedback_history[chain][(first_feedback + 16 * j) % HISTORY];
       end
-      return lag_window(reference_magnitude, feedback_magnitude, min_energy, lag, none);
+      return lag_window(reference_sample, feedback_sample, min_energy, lag, none);
     endfunction
 
     // Offset from the command edge to n0 as a core edge. The references are one
@@ -3140,22 +3251,48 @@ module iqc_tb;
       missed = none ? true_lag > -4 && true_lag < 4 : lag != true_lag;
     endtask
 
-    // Without an image the sawtooth must give every true lag of -3 to +3 and
-    // LAG_NONE at -4 and +4. With the modelled image only the window rules are
-    // checked, unless with_image asks for the true lags as well.
-    static task automatic test_lag_ramp(bit with_image);
-      int origin;
-      int feedback_origin;
+    // n0 from the energy rule, then feedback sample 0 from the lag of random
+    // data at D = 100, which the window rules must confirm. Both offsets hold
+    // for every later capture of the chain started by plan_start at the phase.
+    static task automatic align_chain(int chain, int phase, output int origin, output int feedback_origin);
+      longint command_edge;
       int lag;
       bit none;
       int pairs;
       bit missed;
+      reg_write(REG_EST_CTRL, 32'(chain));
+      locate_origin(chain, phase, 100, origin);
+
+      traffic(chain, SOURCE_DISK);
+      reg_write(chain_reg(chain, CH_LAG_MIN_ENERGY), 32'd1);
+      reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
+      plan_start(phase, 60, command_edge);
+      start_at(chain, command_edge, lag, none, pairs);
+      if (none) fail($sformatf("chain %0d: random data gave no interior lag at D = 100", chain));
+      feedback_origin = origin - 100 - lag;
+      note($sformatf("chain %0d, axi phase %0d: n0 at command edge + %0d, feedback sample 0 of reference n0 - D - %0d",
+                     chain, phase, origin, lag));
+      ramp_capture(chain, phase, origin, feedback_origin, lag, "random data", missed);
+      if (missed) fail($sformatf("chain %0d: random data missed its own lag", chain));
+    endtask
+
+    // The sawtooth must give every true lag of -3 to +3 and LAG_NONE at -4 and
+    // +4, without an image and with the modelled image. With the image the
+    // sawtooth is drawn from four seeds in turn.
+    static task automatic test_lag_ramp(bit with_image);
+      int origin;
+      int feedback_origin;
+      bit missed;
       int misses;
+      int counted;
       int phase;
-      longint command_edge;
-      ramp_seed = 1;
-      void'($value$plusargs("ramp_seed=%d", ramp_seed));
-      note($sformatf("ramp seed %0d", ramp_seed));
+      int first_seed;
+      int sets;
+      first_seed = 1;
+      void'($value$plusargs("ramp_seed=%d", first_seed));
+      sets = with_image ? 4 : 1;
+      void'($value$plusargs("ramp_sets=%d", sets));
+      note($sformatf("ramp seeds %0d to %0d", first_seed, first_seed + sets - 1));
       for (int chain = 0; chain < 2; chain++) begin
         fixed_slots[chain] = 1'b1;
         traffic(chain, SOURCE_DISK);
@@ -3170,32 +3307,26 @@ module iqc_tb;
       end
       estimator_config(33, 1, 'h80);
       misses = 0;
+      counted = 0;
 
       for (int chain = 0; chain < 2; chain++) begin
         phase = chain == 0 ? 0 : 7;
-        reg_write(REG_EST_CTRL, 32'(chain));
-        locate_origin(chain, phase, 100, origin);
-
-        // true lag from random data
-        traffic(chain, SOURCE_DISK);
-        reg_write(chain_reg(chain, CH_LAG_MIN_ENERGY), 32'd1);
-        reg_write(chain_reg(chain, CH_LOOP_DELAY), 32'd100);
-        plan_start(phase, 60, command_edge);
-        start_at(chain, command_edge, lag, none, pairs);
-        if (none) fail($sformatf("chain %0d: random data gave no interior lag at D = 100", chain));
-        feedback_origin = origin - 100 - lag;
-        note($sformatf("chain %0d, axi phase %0d: n0 at command edge + %0d, feedback sample 0 of reference n0 - D - %0d",
-                       chain, phase, origin, lag));
-        ramp_capture(chain, phase, origin, feedback_origin, lag, "random data", missed);
-        if (missed) fail($sformatf("chain %0d: random data missed its own lag", chain));
+        align_chain(chain, phase, origin, feedback_origin);
 
         // sawtooth as in the capture unit's bench, true lags -6 to +6, or -4 to +4 with the image
-        traffic(chain, SOURCE_SAW, 250, 3770);
-        ramp_period[chain] = 256;
-        saw_jitter[chain] = 50;
-        for (int true_lag = with_image ? -4 : -6; true_lag <= (with_image ? 4 : 6); true_lag++) begin
-          ramp_capture(chain, phase, origin, feedback_origin, true_lag, with_image ? "sawtooth with image" : "sawtooth", missed);
-          if (missed && true_lag >= -4 && true_lag <= 4) misses++;
+        for (int set = 0; set < sets; set++) begin
+          ramp_seed = first_seed + set;
+          traffic(chain, SOURCE_SAW, 250, 3770);
+          ramp_period[chain] = 256;
+          saw_jitter[chain] = 50;
+          for (int true_lag = with_image ? -4 : -6; true_lag <= (with_image ? 4 : 6); true_lag++) begin
+            ramp_capture(chain, phase, origin, feedback_origin, true_lag,
+                         $sformatf("%s, seed %0d", with_image ? "sawtooth with image" : "sawtooth", ramp_seed), missed);
+            if (true_lag >= -4 && true_lag <= 4) begin
+              counted++;
+              if (missed) misses++;
+            end
+          end
         end
 
         // constant envelope with its phase in random steps
@@ -3208,7 +3339,7 @@ module iqc_tb;
         end
         traffic(chain, SOURCE_DISK);
       end
-      note($sformatf("%0d of 18 sawtooth captures with a true lag of -4 to +4 missed it", misses));
+      note($sformatf("%0d of %0d sawtooth captures with a true lag of -4 to +4 missed it", misses, counted));
       if (misses != 0) fail($sformatf("the sawtooth%s missed the true lag in %0d captures", with_image ? " with the modelled image" : "", misses));
       check_events("lag on a ramp");
     endtask
