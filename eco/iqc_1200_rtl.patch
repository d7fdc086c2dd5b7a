--- a/rtl/iqc_pair.sv
+++ b/rtl/iqc_pair.sv
@@ -386,10 +386,14 @@
   end
 
   // PAIR SELECTION
+  // A word is taken when no pair waits for its ring read, or in the cycle in which the waiting
+  // pair is granted it. At the 1.2 GHz grade a word arrives every second cycle and the ring is
+  // free every second cycle, so a take that had to wait for the cycle after the grant would
+  // miss every other word at half of the feedback phases.
   always_comb begin
     low_ok = ({1'b0, word_m} >= m_next) && (word_m < length);
     high_ok = (({1'b0, word_m} + 14'd1) >= m_next) && ((word_m + 13'd1) < length);
-    take = capture_word && (state == CAPTURE) && pairing && !pending && (low_ok || high_ok);
+    take = capture_word && (state == CAPTURE) && pairing && (!pending || pair_rd_grant) && (low_ok || high_ok);
   end
 
   always_ff @(posedge core_clk) begin
@@ -415,9 +419,9 @@
   end
 
   // The checks of a granted pair are made a byte at a time and joined a cycle later.
-  // pending_r holds from its take until the cycle after the grant, and the byte stage
-  // samples head and SWAP_INDEX in the grant cycle itself, so the outcome is that of a
-  // check at the grant.
+  // pending_r holds from its take through its grant cycle, and the byte stage samples it,
+  // head and SWAP_INDEX at the end of the grant cycle, so the outcome is that of a check at
+  // the grant. A take in the grant cycle loads the next pair's pending_r at that same edge.
   always_ff @(posedge core_clk) begin
     for (int b = 0; b < 4; b++) begin
       gone_byte[b] <= head[8 * b +: 8] - distance_base(pending_r, b);
@@ -463,7 +467,7 @@
     if (core_rst || bin_clear || (state == START)) begin
       pending <= 1'b0;
     end else if (take) begin
-      pending <= 1'b1;
+      pending <= 1'b1;                           // also in a grant cycle, for the next pair
     end else if (pair_rd_grant) begin
       pending <= 1'b0;
     end
