--- a/rtl/iqc_lag.sv
+++ b/rtl/iqc_lag.sv
@@ -1,4 +1,4 @@
-// Lag search over -4 to +4 by complex correlation, compared as |C|^2/E by cross-multiplication.
+// Lag search over -4 to +4 by a least-squares fit of the feedback at each lag.
 module iqc_lag (
   input  logic        core_clk,
   input  logic        core_rst,
@@ -32,14 +32,32 @@
   localparam int MAG_LATENCY = 6;                // cycles from a step to the reference magnitude register
   localparam int LINE_DEPTH = MAG_LATENCY + 2;   // and two more to the energy products
 
-  typedef enum logic [3:0] {
+  // THRESHOLDS OF THE FIT
+  localparam int FEEDBACK_FLOOR = 512;           // refused below this sum of |z'|^2
+  localparam int CONDITION_SHIFT = 4;            // ill when 16 D <= e^2
+  localparam int SPREAD_SHIFT = 3;               // ill when 8 e is below the largest e
+  localparam int SHARE_SHIFT = 1;                // refused when the best fit explains under half of F
+  localparam int RELATIVE_SHIFT = 11;            // margin part of 2^-11 of the best fit
+  localparam int ABSOLUTE_SHIFT = 2;             // margin part of 4 units of z'^2
+  localparam int GAIN_SHIFT = 5;                 // margin part of 32 Q / E
+  localparam int MANTISSA_TOP = 15;              // mantissas keep bits 15:0
+  localparam int QUOTIENT_BITS = 30;
+
+  // DECISION TIME
+  // The decision pulse falls 452 cycles after the window passes, as with the serial comparator
+  // of release 2.3, so that pairing starts on the same sample.
+  localparam int DECISION_CYCLES = 452;
+  localparam int SLOT_CYCLES = 32;               // one lag's products, or its division, in a slot
+  localparam int LAST_ISSUE = 16;                // products 0 to 16 of a lag
+  localparam int MARGIN_ISSUE = 17;              // two products of the margin
+
+  typedef enum logic [2:0] {
     IDLE,
     SEARCH,
-    LOAD_SQUARE,
-    SQUARE,
-    LOAD_COMPARE,
-    COMPARE,
-    JUDGE,
+    EXPONENTS,
+    FIT,
+    MARGIN,
+    WAIT,
     FINISH
   } state_t;
 
@@ -109,19 +127,40 @@
   logic [3:0]  line_index [LINE_DEPTH];
   logic [8:0]  line_mw [LINE_DEPTH];
 
-  // CROSS PRODUCTS
+  // FIT STEPS
   logic signed [9:0]  reference_i;
   logic signed [9:0]  reference_q;
   logic signed [7:0]  feedback_i;
   logic signed [7:0]  feedback_q;
-  logic signed [19:0] product_cross;
-  logic signed [17:0] product_imag;
-  logic               cross_first;
-  logic [3:0]         cross_index;
-  logic signed [24:0] corr_before;
+  logic signed [9:0]  rounded_i;
+  logic signed [9:0]  rounded_q;
+  logic signed [9:0]  fit_reference_i;          // x', rounded and saturated at 511
+  logic signed [9:0]  fit_reference_q;
+  logic signed [7:0]  fit_feedback_i;           // z'
+  logic signed [7:0]  fit_feedback_q;
+  logic signed [17:0] product_ii;
+  logic signed [17:0] product_qq;
+  logic signed [17:0] product_iq;
+  logic signed [17:0] product_qi;
+  logic [17:0]        square_i;
+  logic [17:0]        square_q;
+  logic signed [18:0] square_iq;
+  logic [15:0]        feedback_square;
+  logic               fit_first;
+  logic signed [22:0] corr_before;
   logic signed [22:0] imag_before;
-  logic signed [24:0] sum_corr;
+  logic signed [22:0] image_before;
+  logic signed [22:0] image_imag_before;
+  logic [23:0]        fit_energy_before;
+  logic signed [23:0] square_real_before;
+  logic signed [23:0] square_cross_before;
+  logic signed [22:0] sum_corr;
   logic signed [22:0] sum_imag;
+  logic signed [22:0] sum_image;
+  logic signed [22:0] sum_image_imag;
+  logic [23:0]        sum_fit_energy;
+  logic signed [23:0] sum_square_real;
+  logic signed [23:0] sum_square_cross;
 
   // ENERGY PRODUCTS OVER TWO CYCLES
   logic [14:0] energy_high;
@@ -151,11 +190,23 @@
   logic [24:0] done_energy;
   logic        done_enough;
 
-  logic signed [24:0] corr [9];                  // real part of the correlation
-  logic signed [22:0] corr_imag [9];
+  // SUMS OF A WINDOW, ONE A LAG
+  logic signed [22:0] corr [9];                  // A_re, real part of z' conj(x')
+  logic signed [22:0] corr_imag [9];             // A_im
+  logic signed [22:0] image_corr [9];            // B_re, real part of z' x'
+  logic signed [22:0] image_corr_imag [9];       // B_im
+  logic [23:0]        fit_energy [9];            // E, sum of |x'|^2
+  logic signed [23:0] square_real [9];           // C_re
+  logic signed [23:0] square_cross [9];          // sum of x'_i x'_q, half of C_im
+  logic [20:0]        feedback_energy;           // F, sum of |z'|^2
   logic [24:0] energy [9];
-  logic signed [24:0] corr_padded [16];
+  logic signed [22:0] corr_padded [16];
   logic signed [22:0] imag_padded [16];
+  logic signed [22:0] image_padded [16];
+  logic signed [22:0] image_imag_padded [16];
+  logic [23:0]        fit_energy_padded [16];
+  logic signed [23:0] square_real_padded [16];
+  logic signed [23:0] square_cross_padded [16];
   logic [24:0] energy_padded [16];
   logic        window_first;
   logic [24:0] energy_before;
@@ -174,26 +225,90 @@
   logic        window_bad_now;
   logic        window_pass;
 
-  // DECISION
-  logic [3:0]  candidate;
+  // DECISION CONTROL
+  logic [8:0]  decision_count;
+  logic [4:0]  phase_count;
+  logic [4:0]  slot_cycle;
+  logic [3:0]  slot_lag;
+  logic [3:0]  read_index;                       // lag read by the steps in SEARCH, else by the decision
+  logic        mantissa_load;
+
+  // EXPONENTS
+  logic [21:0] size_corr;
+  logic [21:0] size_imag;
+  logic [21:0] size_image;
+  logic [21:0] size_image_imag;
+  logic [21:0] scan_feedback;                    // OR of every |A| and |B|
+  logic [23:0] scan_energy;                      // largest E
+  logic [2:0]  feedback_shift;                   // sF
+  logic [3:0]  energy_shift;                     // sE
+  logic [15:0] energy_largest;                   // largest e
+  logic signed [5:0] margin_exponent;
+  logic [11:0] absolute_margin;
+
+  // MANTISSAS OF ONE LAG
+  logic signed [15:0] mantissa_corr;
+  logic signed [15:0] mantissa_imag;
+  logic signed [15:0] mantissa_image;
+  logic signed [15:0] mantissa_image_imag;
+  logic [15:0]        mantissa_energy;
+  logic signed [15:0] mantissa_square_real;
+  logic signed [15:0] mantissa_square_imag;
+  logic signed [24:0] doubled_cross;
+
+  // MULTIPLIER, TWO STAGES BEHIND ITS OPERAND REGISTERS
+  logic        issue_valid;
+  logic [4:0]  issue_step;
+  logic signed [17:0] issue_a;
+  logic signed [16:0] issue_b;
+  logic [2:0]  multiply_valid;
+  logic [4:0]  multiply_step [3];
+  logic signed [17:0] multiplier_a;
+  logic signed [16:0] multiplier_b;
+  logic signed [26:0] partial_high;
+  logic signed [26:0] partial_low;
+
+  // ACCUMULATORS
+  logic [32:0]        power;                     // P
+  logic signed [32:0] cross_real;                // T_re
+  logic signed [32:0] cross_imag;                // T_im
+  logic [29:0]        energy_square;             // e^2
+  logic signed [31:0] divisor;                   // D
+  logic signed [34:0] product_sum;
+  logic [49:0]        addend_shifted;
+  logic               addend_negate;
+  logic [49:0]        addend;                    // product, as a part of N shifted and inverted
+  logic               addend_carry;              // its carry-in when negative
+  logic               numerator_load;
+  logic               numerator_add;
+  logic [49:0]        numerator_sum;             // N in carry-save form
+  logic [49:0]        numerator_carry;
+  logic               numerator_half_carry;
+  logic signed [49:0] numerator;
+  logic               carry_low_due;
+  logic               carry_high_due;
+  logic               condition_due;
+  logic               window_ill;
+
+  // DIVIDER
+  logic [29:0] divide_remainder;
+  logic [29:0] divide_bits;                      // numerator bits still to enter, then quotient bits
+  logic [29:0] divide_divisor;
+  logic        divide_zero;
+  logic        divide_saturated;
+  logic [15:0] divide_energy;
+  logic [30:0] divide_trial;
+  logic [29:0] quotient;
+
+  // JUDGEMENT
   logic [3:0]  best;
-  logic [4:0]  bit_count;
-  logic [75:0] acc;
-  logic [51:0] acc_sum;
-  logic [75:0] acc_next;
-  logic [24:0] multiplicand;
-  logic [21:0] multiplicand_imag;
-  logic [24:0] bits_candidate;
-  logic [21:0] bits_imag;
-  logic [24:0] bits_best;
-  logic [49:0] square_candidate;
-  logic [49:0] square_best;
-  logic [24:0] energy_best;
-  logic signed [24:0] corr_selected;
-  logic signed [22:0] imag_selected;
-  logic [24:0] energy_selected;
-  logic [24:0] corr_size;
-  logic [21:0] imag_size;
+  logic [29:0] quotient_best;
+  logic [29:0] quotient_next;
+  logic [15:0] energy_best;
+  logic signed [31:0] lead;
+  logic        margin_clear;
+  logic        small_share;
+  logic        refused;
 
   // SETTINGS
   always_ff @(posedge core_clk) begin
@@ -344,51 +459,118 @@
     end
   end
 
-  // CROSS PRODUCTS
-  // z conj(x), with the reference cut to 10 bits by an arithmetic shift and the feedback
-  // rounded to 8 bits.
+  // ROUNDED REFERENCE
+  // x' = (x + 32) >> 6, with 512 held at 511 and -512 raised to -511, so that full scale of
+  // either sign neither wraps nor gives the fit an asymmetric step.
   assign reference_i = step_sample[15:6];
   assign reference_q = step_sample[31:22];
   assign feedback_i = step_az[7:0];
   assign feedback_q = step_az[15:8];
 
+  always_comb begin
+    if (reference_i == 10'sd511) begin
+      rounded_i = 10'sd511;
+    end else if (reference_i == -10'sd512) begin
+      rounded_i = -10'sd511;
+    end else begin
+      rounded_i = reference_i + 10'(step_sample[5]);
+    end
+    if (reference_q == 10'sd511) begin
+      rounded_q = 10'sd511;
+    end else if (reference_q == -10'sd512) begin
+      rounded_q = -10'sd511;
+    end else begin
+      rounded_q = reference_q + 10'(step_sample[21]);
+    end
+  end
+
   always_ff @(posedge core_clk) begin
-    product_cross <= 20'(reference_i * feedback_i) + 20'(reference_q * feedback_q);
-    product_imag <= 18'(reference_i * feedback_q) - 18'(reference_q * feedback_i);
+    fit_reference_i <= rounded_i;
+    fit_reference_q <= rounded_q;
+    fit_feedback_i <= feedback_i;
+    fit_feedback_q <= feedback_q;
   end
 
+  // PRODUCTS OF A STEP
+  always_ff @(posedge core_clk) begin
+    product_ii <= fit_reference_i * fit_feedback_i;
+    product_qq <= fit_reference_q * fit_feedback_q;
+    product_iq <= fit_reference_i * fit_feedback_q;
+    product_qi <= fit_reference_q * fit_feedback_i;
+    square_i <= fit_reference_i * fit_reference_i;
+    square_q <= fit_reference_q * fit_reference_q;
+    square_iq <= fit_reference_i * fit_reference_q;
+    feedback_square <= fit_feedback_i * fit_feedback_i + fit_feedback_q * fit_feedback_q;
+  end
+
+  // SUM READS
   // The sums are read through copies padded with zeros to every 4-bit index, so that no
   // read can pass the end. Lane steps past lag +4 (index 9 or 15) read the padding and are
-  // never written back, and the decision never reaches it.
+  // never written back. The decision reads the same multiplexers while the search waits, and
+  // one index register serves both, a copy of line_index[1] in SEARCH, so that no state decode
+  // lies ahead of the multiplexers.
   always_comb begin
     for (int k = 0; k < 16; k++) begin
       corr_padded[k] = '0;
       imag_padded[k] = '0;
+      image_padded[k] = '0;
+      image_imag_padded[k] = '0;
+      fit_energy_padded[k] = '0;
+      square_real_padded[k] = '0;
+      square_cross_padded[k] = '0;
       energy_padded[k] = '0;
     end
     for (int k = 0; k < 9; k++) begin
       corr_padded[k] = corr[k];
       imag_padded[k] = corr_imag[k];
+      image_padded[k] = image_corr[k];
+      image_imag_padded[k] = image_corr_imag[k];
+      fit_energy_padded[k] = fit_energy[k];
+      square_real_padded[k] = square_real[k];
+      square_cross_padded[k] = square_cross[k];
       energy_padded[k] = energy[k];
     end
   end
 
+  // FIT ACCUMULATORS
   // A sum is read one cycle before it is written back, and the next use of the same lag
-  // comes at least ten steps later.
-  assign cross_first = (line_mw[0][4:0] == 5'd0);
-  assign cross_index = line_index[0];
-  assign corr_before = cross_first ? 25'sd0 : corr_padded[cross_index];
-  assign imag_before = cross_first ? 23'sd0 : imag_padded[cross_index];
+  // comes at least ten steps later. The first used sample of a window loads the sums.
+  assign fit_first = (line_mw[1][4:0] == 5'd0);
+  assign corr_before = fit_first ? '0 : corr_padded[read_index];
+  assign imag_before = fit_first ? '0 : imag_padded[read_index];
+  assign image_before = fit_first ? '0 : image_padded[read_index];
+  assign image_imag_before = fit_first ? '0 : image_imag_padded[read_index];
+  assign fit_energy_before = fit_first ? '0 : fit_energy_padded[read_index];
+  assign square_real_before = fit_first ? '0 : square_real_padded[read_index];
+  assign square_cross_before = fit_first ? '0 : square_cross_padded[read_index];
+
+  always_ff @(posedge core_clk) begin
+    sum_corr <= corr_before + 23'(product_ii) + 23'(product_qq);
+    sum_imag <= imag_before + 23'(product_iq) - 23'(product_qi);
+    sum_image <= image_before + 23'(product_ii) - 23'(product_qq);
+    sum_image_imag <= image_imag_before + 23'(product_iq) + 23'(product_qi);
+    sum_fit_energy <= fit_energy_before + 24'(square_i) + 24'(square_q);
+    sum_square_real <= square_real_before + 24'(square_i) - 24'(square_q);
+    sum_square_cross <= square_cross_before + 24'(square_iq);
+  end
 
   always_ff @(posedge core_clk) begin
-    sum_corr <= corr_before + 25'(product_cross);
-    sum_imag <= imag_before + 23'(product_imag);
+    if ((state == SEARCH) && line_active[2] && line_lane_valid[2]) begin
+      corr[line_index[2]] <= sum_corr;
+      corr_imag[line_index[2]] <= sum_imag;
+      image_corr[line_index[2]] <= sum_image;
+      image_corr_imag[line_index[2]] <= sum_image_imag;
+      fit_energy[line_index[2]] <= sum_fit_energy;
+      square_real[line_index[2]] <= sum_square_real;
+      square_cross[line_index[2]] <= sum_square_cross;
+    end
   end
 
+  // FEEDBACK ENERGY
+  // Added once a used sample, at its first step, whether or not that lane is a lag.
   always_ff @(posedge core_clk) begin
-    if ((state == SEARCH) && line_active[1] && line_lane_valid[1]) begin
-      corr[line_index[1]] <= sum_corr;
-      corr_imag[line_index[1]] <= sum_imag;
+    if ((state == SEARCH) && line_active[1] && (line_k[1] == 3'd0) && !line_second[1]) begin
+      feedback_energy <= (fit_first ? 21'd0 : feedback_energy) + {5'd0, feedback_square};
     end
   end
 
@@ -480,43 +662,16 @@
     end
   end
 
-  // DECISION
-  assign corr_selected = corr_padded[candidate];
-  assign imag_selected = imag_padded[candidate];
-  assign energy_selected = energy_padded[candidate];
-
-  assign corr_size = corr_selected[24] ? 25'(-corr_selected) : 25'(corr_selected);
-  assign imag_size = imag_selected[22] ? 22'(-imag_selected) : 22'(imag_selected);
-
-  // Both products are formed least significant bit first, so that each step adds at bit 25
-  // and shifts right. The adder is then 52 bits wide instead of 76, with the same result.
-  // The squares of both parts of the correlation are formed in the same pass.
-  always_comb begin
-    acc_sum = {acc[75], acc[75:25]};
-    if (state == SQUARE) begin
-      if (bits_candidate[0]) begin
-        acc_sum = acc_sum + {27'd0, multiplicand};
-      end
-      if (bits_imag[0]) begin
-        acc_sum = acc_sum + {30'd0, multiplicand_imag};
-      end
-    end else begin
-      if (bits_best[0]) begin
-        acc_sum = acc_sum + {2'd0, square_candidate};
-      end
-      if (bits_candidate[0]) begin
-        acc_sum = acc_sum - {2'd0, square_best};
-      end
-    end
-    acc_next = {acc_sum, acc[24:1]};
-  end
-
+  // DECISION CONTROL
   always_ff @(posedge core_clk) begin
     if (core_rst || stop) begin
       state <= IDLE;
       decided <= 1'b0;
     end else begin
       decided <= 1'b0;
+      decision_count <= decision_count + 9'd1;
+      phase_count <= phase_count + 5'd1;
+      slot_cycle <= slot_cycle + 5'd1;
       case (state)
         IDLE: begin
           if (start) begin
@@ -524,71 +679,50 @@
           end
         end
         SEARCH: begin
+          read_index <= line_index[0];
           if (window_pass) begin
-            state <= LOAD_SQUARE;
-            candidate <= '0;
+            state <= EXPONENTS;
+            decision_count <= '0;
+            phase_count <= '0;
+            read_index <= '0;
           end
         end
-        LOAD_SQUARE: begin
-          acc <= '0;
-          multiplicand <= corr_size;
-          multiplicand_imag <= imag_size;
-          bits_candidate <= corr_size;
-          bits_imag <= imag_size;
-          bit_count <= 5'd24;
-          state <= SQUARE;
-        end
-        SQUARE: begin
-          acc <= acc_next;
-          bits_candidate <= {1'b0, bits_candidate[24:1]};
-          bits_imag <= {1'b0, bits_imag[21:1]};
-          bit_count <= bit_count - 5'd1;
-          if (bit_count == 5'd0) begin
-            if (candidate == 4'd0) begin
-              square_best <= acc_next[49:0];
-              energy_best <= energy_selected;
-              best <= '0;
-              candidate <= 4'd1;
-              state <= LOAD_SQUARE;
-            end else begin
-              square_candidate <= acc_next[49:0];
-              state <= LOAD_COMPARE;
-            end
+        EXPONENTS: begin
+          if (phase_count < 5'd8) begin
+            read_index <= read_index + 4'd1;
+          end else if (phase_count == 5'd8) begin
+            read_index <= '0;
+          end else if (phase_count == 5'd10) begin
+            state <= FIT;
+            slot_cycle <= '0;
+            slot_lag <= '0;
           end
         end
-        LOAD_COMPARE: begin
-          acc <= '0;
-          bits_candidate <= energy_selected;
-          bits_best <= energy_best;
-          bit_count <= 5'd24;
-          state <= COMPARE;
-        end
-        COMPARE: begin
-          acc <= acc_next;
-          bits_candidate <= {1'b0, bits_candidate[24:1]};
-          bits_best <= {1'b0, bits_best[24:1]};
-          bit_count <= bit_count - 5'd1;
-          if (bit_count == 5'd0) begin
-            state <= JUDGE;
+        FIT: begin
+          if (slot_cycle == 5'(SLOT_CYCLES - 2)) begin
+            read_index <= slot_lag + 4'd1;
+          end
+          if (slot_cycle == 5'(SLOT_CYCLES - 1)) begin
+            slot_lag <= slot_lag + 4'd1;
+            if (slot_lag == 4'd9) begin
+              state <= MARGIN;
+              phase_count <= '0;
+            end
           end
         end
-        JUDGE: begin
-          // Strictly greater only, so the lowest of equal lags stays.
-          if (!acc[75] && (acc != '0)) begin
-            best <= candidate;
-            square_best <= square_candidate;
-            energy_best <= energy_selected;
+        MARGIN: begin
+          if (phase_count == 5'd10) begin
+            state <= WAIT;
           end
-          if (candidate == 4'd8) begin
+        end
+        WAIT: begin
+          if (decision_count == 9'(DECISION_CYCLES - 3)) begin
             state <= FINISH;
-          end else begin
-            candidate <= candidate + 4'd1;
-            state <= LOAD_SQUARE;
           end
         end
         FINISH: begin
-          decided <= 1'b1;
-          state <= IDLE;
+          decided <= !refused;
+          state <= refused ? SEARCH : IDLE;
         end
         default: begin
           state <= IDLE;
@@ -597,14 +731,360 @@
     end
   end
 
+  // EXPONENTS
+  // One feedback exponent and one energy exponent serve all nine lags. The bit length of the
+  // largest |A| or |B| is that of the OR of all of them.
+  always_comb begin
+    size_corr = corr_padded[read_index][22] ? 22'(-corr_padded[read_index]) : 22'(corr_padded[read_index]);
+    size_imag = imag_padded[read_index][22] ? 22'(-imag_padded[read_index]) : 22'(imag_padded[read_index]);
+    size_image = image_padded[read_index][22] ? 22'(-image_padded[read_index]) : 22'(image_padded[read_index]);
+    size_image_imag = image_imag_padded[read_index][22] ? 22'(-image_imag_padded[read_index]) : 22'(image_imag_padded[read_index]);
+  end
+
+  always_ff @(posedge core_clk) begin
+    if ((state == EXPONENTS) && (phase_count <= 5'd8)) begin
+      if (phase_count == 5'd0) begin
+        scan_feedback <= size_corr | size_imag | size_image | size_image_imag;
+        scan_energy <= fit_energy_padded[read_index];
+      end else begin
+        scan_feedback <= scan_feedback | size_corr | size_imag | size_image | size_image_imag;
+        if (fit_energy_padded[read_index] > scan_energy) begin
+          scan_energy <= fit_energy_padded[read_index];
+        end
+      end
+    end
+    if ((state == EXPONENTS) && (phase_count == 5'd9)) begin
+      feedback_shift <= '0;
+      for (int b = MANTISSA_TOP; b < 22; b++) begin
+        if (scan_feedback[b]) begin
+          feedback_shift <= 3'(b - MANTISSA_TOP + 1);
+        end
+      end
+      energy_shift <= '0;
+      for (int b = MANTISSA_TOP; b < 24; b++) begin
+        if (scan_energy[b]) begin
+          energy_shift <= 4'(b - MANTISSA_TOP + 1);
+        end
+      end
+    end
+    if ((state == EXPONENTS) && (phase_count == 5'd10)) begin
+      energy_largest <= 16'(scan_energy >> energy_shift);
+      absolute_margin <= (margin_exponent < 0) ? 12'd0 : (12'd1 << margin_exponent);
+    end
+  end
+
+  assign margin_exponent = 6'(ABSOLUTE_SHIFT) + $signed({2'b00, energy_shift}) - $signed({2'b00, feedback_shift, 1'b0});
+
+  // MANTISSAS
+  assign mantissa_load = ((state == EXPONENTS) && (phase_count == 5'd10)) ||
+                         ((state == FIT) && (slot_cycle == 5'(SLOT_CYCLES - 1)) && (slot_lag < 4'd8));
+  assign doubled_cross = 25'(square_cross_padded[read_index]) <<< 1;
+
+  always_ff @(posedge core_clk) begin
+    if (mantissa_load) begin
+      mantissa_corr <= 16'(corr_padded[read_index] >>> feedback_shift);
+      mantissa_imag <= 16'(imag_padded[read_index] >>> feedback_shift);
+      mantissa_image <= 16'(image_padded[read_index] >>> feedback_shift);
+      mantissa_image_imag <= 16'(image_imag_padded[read_index] >>> feedback_shift);
+      mantissa_energy <= 16'(fit_energy_padded[read_index] >> energy_shift);
+      mantissa_square_real <= 16'(square_real_padded[read_index] >>> energy_shift);
+      mantissa_square_imag <= 16'(doubled_cross >>> energy_shift);
+    end
+  end
+
+  // PRODUCT ISSUE
+  // Seventeen products a lag, one a cycle, in the order of their use: P, T, e^2 and D, then
+  // the six parts of N, with P and T entering as a low half of 16 bits and a high half.
+  always_comb begin
+    issue_valid = 1'b0;
+    issue_step = slot_cycle;
+    if ((state == FIT) && (slot_lag <= 4'd8) && (slot_cycle <= 5'(LAST_ISSUE))) begin
+      issue_valid = 1'b1;
+    end else if ((state == MARGIN) && ((phase_count == 5'd2) || (phase_count == 5'd3))) begin
+      issue_valid = 1'b1;
+      issue_step = 5'(MARGIN_ISSUE) + phase_count - 5'd2;
+    end
+  end
+
+  always_comb begin
+    case (issue_step)
+      5'd0: begin
+        issue_a = 18'(mantissa_corr);
+        issue_b = 17'(mantissa_corr);
+      end
+      5'd1: begin
+        issue_a = 18'(mantissa_imag);
+        issue_b = 17'(mantissa_imag);
+      end
+      5'd2: begin
+        issue_a = 18'(mantissa_image);
+        issue_b = 17'(mantissa_image);
+      end
+      5'd3: begin
+        issue_a = 18'(mantissa_image_imag);
+        issue_b = 17'(mantissa_image_imag);
+      end
+      5'd4: begin
+        issue_a = 18'(mantissa_corr);
+        issue_b = 17'(mantissa_image);
+      end
+      5'd5: begin
+        issue_a = 18'(mantissa_imag);
+        issue_b = 17'(mantissa_image_imag);
+      end
+      5'd6: begin
+        issue_a = 18'(mantissa_imag);
+        issue_b = 17'(mantissa_image);
+      end
+      5'd7: begin
+        issue_a = 18'(mantissa_corr);
+        issue_b = 17'(mantissa_image_imag);
+      end
+      5'd8: begin
+        issue_a = $signed({2'b00, mantissa_energy});
+        issue_b = $signed({1'b0, mantissa_energy});
+      end
+      5'd9: begin
+        issue_a = 18'(mantissa_square_real);
+        issue_b = 17'(mantissa_square_real);
+      end
+      5'd10: begin
+        issue_a = 18'(mantissa_square_imag);
+        issue_b = 17'(mantissa_square_imag);
+      end
+      5'd11: begin
+        issue_a = $signed({2'b00, power[15:0]});
+        issue_b = $signed({1'b0, mantissa_energy});
+      end
+      5'd12: begin
+        issue_a = $signed({1'b0, power[32:16]});
+        issue_b = $signed({1'b0, mantissa_energy});
+      end
+      5'd13: begin
+        issue_a = $signed({2'b00, cross_real[15:0]});
+        issue_b = 17'(mantissa_square_real);
+      end
+      5'd14: begin
+        issue_a = 18'($signed(cross_real[32:16]));
+        issue_b = 17'(mantissa_square_real);
+      end
+      5'd15: begin
+        issue_a = $signed({2'b00, cross_imag[15:0]});
+        issue_b = 17'(mantissa_square_imag);
+      end
+      5'd16: begin
+        issue_a = 18'($signed(cross_imag[32:16]));
+        issue_b = 17'(mantissa_square_imag);
+      end
+      5'd17: begin
+        issue_a = $signed({2'b00, lead[15:0]});
+        issue_b = $signed({1'b0, energy_best});
+      end
+      default: begin
+        issue_a = 18'($signed(lead[31:16]));
+        issue_b = $signed({1'b0, energy_best});
+      end
+    endcase
+  end
+
+  // MULTIPLIER
+  // An 18 x 17 product is formed as two 18 x 9 partial products, added in the next cycle. The
+  // controls of the carry-save accumulator are decoded a stage ahead, and the shift and sign of
+  // N's part are applied as the product is added, so that the accumulator's own cycle holds
+  // only a carry-save level.
+  always_ff @(posedge core_clk) begin
+    if (core_rst || stop || (state == SEARCH)) begin
+      multiply_valid <= '0;
+    end else begin
+      multiply_valid <= {multiply_valid[1:0], issue_valid};
+    end
+    multiply_step[0] <= issue_step;
+    multiply_step[1] <= multiply_step[0];
+    multiply_step[2] <= multiply_step[1];
+    multiplier_a <= issue_a;
+    multiplier_b <= issue_b;
+    partial_high <= multiplier_a * $signed(multiplier_b[16:8]);
+    partial_low <= multiplier_a * $signed({1'b0, multiplier_b[7:0]});
+    addend <= addend_negate ? ~addend_shifted : addend_shifted;
+    addend_carry <= addend_negate;
+    numerator_load <= multiply_valid[1] && ((multiply_step[1] == 5'd11) || (multiply_step[1] == 5'(MARGIN_ISSUE)));
+    numerator_add <= multiply_valid[1] && (multiply_step[1] > 5'd11) && (multiply_step[1] != 5'(MARGIN_ISSUE));
+  end
+
+  assign product_sum = (35'(partial_high) <<< 8) + 35'(partial_low);
+
+  // Parts of N: e P_lo, e P_hi << 16, -2 T_re_lo c_re, -2 T_re_hi c_re << 16, the same for
+  // T_im with a plus, and the margin's lead_lo e_best and lead_hi e_best << 16.
+  always_comb begin
+    case (multiply_step[1])
+      5'd12, 5'd18: begin
+        addend_shifted = 50'(product_sum) << 16;
+        addend_negate = 1'b0;
+      end
+      5'd13: begin
+        addend_shifted = 50'(product_sum) << 1;
+        addend_negate = 1'b1;
+      end
+      5'd14: begin
+        addend_shifted = 50'(product_sum) << 17;
+        addend_negate = 1'b1;
+      end
+      5'd15: begin
+        addend_shifted = 50'(product_sum) << 1;
+        addend_negate = 1'b0;
+      end
+      5'd16: begin
+        addend_shifted = 50'(product_sum) << 17;
+        addend_negate = 1'b0;
+      end
+      default: begin
+        addend_shifted = 50'(product_sum);
+        addend_negate = 1'b0;
+      end
+    endcase
+  end
+
+  // ACCUMULATORS
+  // P, T and D are summed in binary from the low bits of the unshifted product, since their
+  // halves are multiplied again. N is summed in carry-save form and resolved in two halves of
+  // 25 bits, so that no cycle holds a 50-bit carry chain.
+  always_ff @(posedge core_clk) begin
+    if (numerator_load) begin
+      numerator_sum <= addend;
+      numerator_carry <= {49'd0, addend_carry};
+    end else if (numerator_add) begin
+      numerator_sum <= numerator_sum ^ numerator_carry ^ addend;
+      numerator_carry <= {(numerator_sum[48:0] & numerator_carry[48:0]) |
+                          (numerator_sum[48:0] & addend[48:0]) |
+                          (numerator_carry[48:0] & addend[48:0]), addend_carry};
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    carry_low_due <= 1'b0;
+    carry_high_due <= carry_low_due;
+    condition_due <= 1'b0;
+    if (multiply_valid[2]) begin
+      case (multiply_step[2])
+        5'd0: power <= addend[32:0];
+        5'd1, 5'd2, 5'd3: power <= power + addend[32:0];
+        5'd4: cross_real <= addend[32:0];
+        5'd5: cross_real <= cross_real + addend[32:0];
+        5'd6: cross_imag <= addend[32:0];
+        5'd7: cross_imag <= cross_imag - addend[32:0];
+        5'd8: begin
+          energy_square <= addend[29:0];
+          divisor <= addend[31:0];
+        end
+        5'd9: divisor <= divisor - addend[31:0];
+        5'd10: begin
+          divisor <= divisor - addend[31:0];
+          condition_due <= 1'b1;
+        end
+        default: begin
+          carry_low_due <= (multiply_step[2] == 5'(LAST_ISSUE)) || (multiply_step[2] == 5'(MARGIN_ISSUE + 1));
+        end
+      endcase
+    end
+    if (carry_low_due) begin
+      {numerator_half_carry, numerator[24:0]} <= {1'b0, numerator_sum[24:0]} + {1'b0, numerator_carry[24:0]};
+    end
+    if (carry_high_due) begin
+      numerator[49:25] <= numerator_sum[49:25] + numerator_carry[49:25] + {24'd0, numerator_half_carry};
+    end
+  end
+
+  // CONDITIONING
+  // A lag is ill-conditioned when 16 D <= e^2, with D signed, or when its e is under 1/8 of
+  // the largest. One such lag refuses the window.
+  always_ff @(posedge core_clk) begin
+    if ((state == SEARCH) && window_pass) begin
+      window_ill <= 1'b0;
+    end else if (condition_due) begin
+      if (((38'(divisor) <<< CONDITION_SHIFT) <= $signed({8'd0, energy_square})) ||
+          (({4'd0, mantissa_energy} << SPREAD_SHIFT) < {4'd0, energy_largest})) begin
+        window_ill <= 1'b1;
+      end
+    end
+  end
+
+  // DIVIDER
+  // Lag k is divided in the slot after its products, while the products of lag k + 1 run.
+  // A quotient of 2^30 or more saturates, and a lag with D <= 0 gets 0.
+  assign divide_trial = {divide_remainder, divide_bits[29]} - {1'b0, divide_divisor};
+  assign quotient = divide_zero ? '0 : (divide_saturated ? '1 : divide_bits);
+
+  always_ff @(posedge core_clk) begin
+    if ((state == FIT) && (slot_cycle == 5'(SLOT_CYCLES - 1)) && (slot_lag <= 4'd8)) begin
+      divide_remainder <= {10'd0, numerator[49:30]};
+      divide_bits <= numerator[29:0];
+      divide_divisor <= divisor[29:0];
+      divide_zero <= divisor[31] || (divisor == '0);
+      divide_energy <= mantissa_energy;
+    end else if ((state == FIT) && (slot_cycle < 5'(QUOTIENT_BITS))) begin
+      if (!divide_trial[30]) begin
+        divide_remainder <= divide_trial[29:0];
+      end else begin
+        divide_remainder <= {divide_remainder[28:0], divide_bits[29]};
+      end
+      divide_bits <= {divide_bits[28:0], !divide_trial[30]};
+    end
+    if ((state == FIT) && (slot_cycle == 5'd0)) begin
+      divide_saturated <= (divide_remainder >= divide_divisor);
+    end
+  end
+
+  // JUDGEMENT
+  // The best lag is the lowest of equal quotients, and a quotient equal to the best becomes
+  // the next, so that equal fits never pass the margin.
+  always_ff @(posedge core_clk) begin
+    if ((state == FIT) && (slot_cycle == 5'(SLOT_CYCLES - 1)) && (slot_lag != 4'd0)) begin
+      if (slot_lag == 4'd1) begin
+        quotient_best <= quotient;
+        quotient_next <= '0;
+        best <= '0;
+        energy_best <= divide_energy;
+      end else if (quotient > quotient_best) begin
+        quotient_next <= quotient_best;
+        quotient_best <= quotient;
+        best <= slot_lag - 4'd1;
+        energy_best <= divide_energy;
+      end else if (quotient > quotient_next) begin
+        quotient_next <= quotient;
+      end
+    end
+  end
+
+  // MARGIN AND SHARE
+  // The best lag must lead every other by 2^-11 of its fit, 4 units of z'^2 and 32 times the
+  // fit's power gain: lead e_best > (q_best << 5) >> sE. The share floor refuses the window
+  // when (q_best + 1) << (2 sF + 1) <= F << sE, compared here as q_best below the right side
+  // shifted down, which is exact for integers and keeps the compare at 30 bits.
+  always_ff @(posedge core_clk) begin
+    if (state == MARGIN) begin
+      if (phase_count == 5'd0) begin
+        lead <= $signed({2'b00, quotient_best}) - $signed({2'b00, quotient_next}) -
+                $signed({12'd0, 20'(quotient_best >> RELATIVE_SHIFT) + 20'(absolute_margin)});
+        small_share <= (quotient_best < ((30'(feedback_energy) << energy_shift) >> ({feedback_shift, 1'b0} + 4'(SHARE_SHIFT))));
+      end
+      if (phase_count == 5'd9) begin
+        margin_clear <= !numerator[49] && (numerator[48:0] > {14'd0, (35'(quotient_best) << GAIN_SHIFT) >> energy_shift});
+      end
+      if (phase_count == 5'd10) begin
+        refused <= (feedback_energy < 21'(FEEDBACK_FLOOR)) || window_ill || small_share || !margin_clear;
+      end
+    end
+  end
+
   // RESULT
   // A stop in the cycle of the start ends a capture in its first cycle, which
-  // has no lag either, so the stop wins there.
+  // has no lag either, so the stop wins there. A refused window, or a decision that meets
+  // the stop, leaves the result to the stop.
   always_ff @(posedge core_clk) begin
     if (core_rst || (start && !stop)) begin
       lag <= '0;
       lag_none <= 1'b0;
-    end else if (state == FINISH) begin
+    end else if ((state == FINISH) && !refused && !stop) begin
       if ((best == 4'd0) || (best == 4'd8)) begin
         lag <= '0;
         lag_none <= 1'b1;
--- a/rtl/iqc_pair.sv
+++ b/rtl/iqc_pair.sv
@@ -100,6 +100,7 @@
   logic [7:0]  lag_rd_addr;
   logic        lag_rd_grant;
   logic        pairing;
+  logic        lag_accepted;                     // a window decided on an interior lag
   logic [31:0] pair_base;                        // n0 - D - LAG, registered
 
   logic [13:0] m_next;
@@ -314,8 +315,9 @@
               state <= FINISH;
             end
           end else if (!clearing && !pending && (tag_valid == 3'd0) && !bin_busy) begin
-            // Pairs taken before the end are written before the next capture starts.
-            capture_code <= 4'd1;
+            // Pairs taken before the end are written before the next capture starts. A capture
+            // without an interior lag ends with code 7, and the estimator still sees code 1.
+            capture_code <= lag_accepted ? 4'd1 : 4'd7;
             captures_done <= captures_done + {3'd0, !uncounted};
             uncounted <= 1'b0;
             if (collection_full || all_full || ((captures_done + {3'd0, !uncounted}) >= captures_max)) begin
@@ -367,12 +369,19 @@
     .lag_none   (lag_none)
   );
 
+  // Pairing starts only on an interior lag. FINISH reads lag_accepted rather than LAG_NONE,
+  // which the stop changes a cycle late, in the first cycle in which FINISH can end.
   always_ff @(posedge core_clk) begin
     if (core_rst || lag_start || lag_stop) begin
       pairing <= 1'b0;
-    end else if (lag_decided) begin
+    end else if (lag_decided && !lag_none) begin
       pairing <= 1'b1;
     end
+    if (core_rst || lag_start) begin
+      lag_accepted <= 1'b0;
+    end else if (lag_decided && !lag_none) begin
+      lag_accepted <= 1'b1;
+    end
   end
 
   // n0 - D - LAG is n0 - D - 4 plus 4 - LAG, which is 0 to 8, so only a carry reaches the
