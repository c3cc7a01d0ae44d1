--- a/rtl/run_length_coder.sv
+++ b/rtl/run_length_coder.sv
@@ -3,12 +3,14 @@
 // The entry loader reads one line at a time and fetches the next line when the last
 // entry of the current one is taken, while the word producer keeps one word ready ahead
 // of the output register. The output register loads only at the out_clk rising phase and
-// only while the synchronized host_ready is high.
+// only while the synchronized host_ready is high. A core reset clears it at that phase too;
+// only the chip reset clears it at once.
 module run_length_coder
   import zsr_pkg::*;
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      chip_rst_n,
   output logic                      clock_enable,
   input  logic [1:0]                page_closed,
   input  logic [1:0][11:0]          page_entries,
@@ -293,15 +295,23 @@
     end
   end
 
-  // output register
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Output register. It drives the pins that the host samples on out_clk, so it changes only at
+  // the out_clk rising phase: its asynchronous clear is the chip reset, and while the core domain
+  // is in reset it clears at that phase. The coder's clock runs through a core reset, since its
+  // gate opens while the coder is not released.
+  always_ff @(posedge clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
       out_valid <= 1'b0;
       out_data <= 16'd0;
     end else if (out_phase) begin
-      out_valid <= consume;
-      if (consume) begin
-        out_data <= next_word;
+      if (!rst_n) begin
+        out_valid <= 1'b0;
+        out_data <= 16'd0;
+      end else begin
+        out_valid <= consume;
+        if (consume) begin
+          out_data <= next_word;
+        end
       end
     end
   end
--- a/rtl/zsr_core.sv
+++ b/rtl/zsr_core.sv
@@ -487,6 +487,7 @@
   run_length_coder u_run_length_coder (
     .clk              (coder_clk),
     .rst_n            (core_rst_n),
+    .chip_rst_n       (chip_rst_n),
     .clock_enable     (coder_enable),
     .page_closed      (out_page_closed),
     .page_entries     (out_page_entries),
