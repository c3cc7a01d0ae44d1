--- a/rtl/scanner.sv
+++ b/rtl/scanner.sv
@@ -1,8 +1,9 @@
 // Scanner: reads the full input pages in turn, one word a read, compares every counter
-// with the page's threshold and passes SCAN_WIDTH counters a cycle with their hit flags
-// to the compactor. A word with more than eight hits is passed in two halves, and the
-// reads behind it are discarded and issued again, so groups always leave in address
-// order. Reads go only while the open output page has room for every read in flight.
+// with the page's threshold (a counter at or above it is a hit) and passes SCAN_WIDTH
+// counters a cycle with their hit flags to the compactor. A word with more than eight
+// hits is passed in two halves, and the reads behind it are discarded and issued again,
+// so groups always leave in address order. Reads go only while the open output page has
+// room for every read in flight.
 module scanner
   import zsr_pkg::*;
 #(
@@ -97,14 +98,17 @@
   // threshold compare
   // Every four counters have a copy of the threshold of their own, and nibbles are
   // compared side by side and then joined, where a comparison from the low bit up
-  // would take twelve gate levels.
+  // would take twelve gate levels. A counter equal to the threshold is a hit, so the
+  // low nibble decides a tie.
   for (genvar k = 0; k < SCAN_WIDTH; k++) begin : g_compare
     logic [2:0] nibble_above;
     logic [2:1] nibble_equal;
 
     for (genvar n = 0; n < 3; n++) begin : g_nibble
-      assign nibble_above[n] = counters[k * COUNTER_BITS + 4 * n +: 4] > threshold[k / 4][4 * n +: 4];
-      if (n > 0) begin : g_equal
+      if (n == 0) begin : g_low
+        assign nibble_above[n] = counters[k * COUNTER_BITS +: 4] >= threshold[k / 4][3:0];
+      end else begin : g_high
+        assign nibble_above[n] = counters[k * COUNTER_BITS + 4 * n +: 4] > threshold[k / 4][4 * n +: 4];
         assign nibble_equal[n] = counters[k * COUNTER_BITS + 4 * n +: 4] == threshold[k / 4][4 * n +: 4];
       end
     end
--- a/rtl/config_bank.sv
+++ b/rtl/config_bank.sv
@@ -37,7 +37,7 @@
   // registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      threshold <= '0;
+      threshold <= 12'd1;
       frame_pages <= 8'd1;
       send_empty <= 1'b1;
       long_form <= 1'b0;
