--- a/tb/zsr_model_pkg.sv
+++ b/tb/zsr_model_pkg.sv
@@ -73,7 +73,7 @@
         hits = 0;
         for (int k = 0; k < GROUP_COUNTERS; k++) begin
           address = word * GROUP_COUNTERS + k;
-          if (counters[address] > threshold) begin
+          if (counters[address] >= threshold) begin
             hit_address.push_back(address);
             hit_value.push_back(counters[address]);
             hits++;
@@ -153,7 +153,7 @@
     endfunction
 
     function void chip_reset();
-      threshold = 12'd0;
+      threshold = 12'd1;
       frame_pages = 8'd1;
       send_empty = 1'b1;
       long_form = 1'b0;
@@ -289,6 +289,7 @@
     zsr_page page;
     int part;
     int first_count;
+    logic [15:0] threshold_word;
     logic [15:0] expect_words[$];
     logic [15:0] got_words[$];
     int frame_length;
@@ -355,6 +356,8 @@
         crc = 16'hFFFF;
       end
       crc = crc16_word(crc, word);
+      if (index == 2)
+        threshold_word = word;
       if (index == 1)
         open_frame(word);
       else if (index == 3)
