--- a/rtl/iqc_fb_fifo.sv
+++ b/rtl/iqc_fb_fifo.sv
@@ -1,4 +1,5 @@
 // Two-clock feedback FIFO of 64 words with Gray pointers, written on fb_clk and drained on core_clk.
+// The 1.2 GHz grade takes it as full at 32 words.
 module iqc_fb_fifo (
   // WRITE SIDE
   input  logic        fb_clk,
@@ -125,7 +126,16 @@
     end
   end
 
-  assign full = (wptr[6] != rptr_fb[6]) && (wptr[5:0] == rptr_fb[5:0]);
+  // At the 1.2 GHz grade the core drains 1.2 G words/s, so a feedback clock only a few percent
+  // faster than that fills 64 words too slowly for OVERFLOW to show it. The write side takes the
+  // FIFO as full at FULL_LEVEL words, counted against the synchronized read pointer. The
+  // specified rates keep the FIFO at the few words in flight through the synchronizers, far
+  // below it.
+  localparam logic [6:0] FULL_LEVEL = 7'd32;
+  logic [6:0] fill;
+
+  assign fill = wptr - rptr_fb;
+  assign full = fill >= FULL_LEVEL;
   assign write = in_valid && !full && !fb_clear;
 
   always_ff @(posedge fb_clk) begin
