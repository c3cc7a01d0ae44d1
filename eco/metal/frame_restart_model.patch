--- a/tb/zsr_model_pkg.sv
+++ b/tb/zsr_model_pkg.sv
@@ -48,6 +48,7 @@
     int link_order;
     logic [7:0] frame_number;
     logic [7:0] page_index;
+    logic [3:0] revision;
     bit last_page;
     bit overrun;
     logic [11:0] threshold;
@@ -107,7 +108,7 @@
       count_bits = count[11:0];
       words.push_back({frame_number, page_index});
       words.push_back({cont, last_page && !cont, overrun_flag, long_form, count_bits});
-      words.push_back({4'h0, threshold});
+      words.push_back({revision, threshold});
       words.push_back(16'h0000);
       previous = -1;
       for (int i = first; i < first + count; i++) begin
@@ -130,11 +131,13 @@
     logic [7:0] frame_pages;
     bit send_empty;
     bit long_form;
+    logic [3:0] revision;
 
     bit trained;
     int epoch;
     int frame_count;
     bit in_frame;
+    bit restart_pending;
     logic [7:0] frame_number;
     int pages_in_frame;
     int page_index;
@@ -148,6 +151,7 @@
     bit cont_split_next;
 
     function new();
+      revision = 4'd1;
       chip_reset();
       epoch = 0;
     endfunction
@@ -171,6 +175,7 @@
       frame_count = 0;
       in_frame = 0;
       overrun_pending = 0;
+      restart_pending = 0;
     endfunction
 
     function void train();
@@ -187,7 +192,11 @@
           send_empty = value[0];
           long_form = value[1];
         end
+        // A restart survives a link reset in the same word, and a core reset clears it.
+        // Revision 0 has no FRAME_RESTART.
         4'd3: begin
+          if (value[2] && revision != 4'd0)
+            restart_pending = 1;
           if (value[0])
             link_reset();
           if (value[1])
@@ -200,6 +209,10 @@
     function void frame_start();
       if (!trained)
         return;
+      if (restart_pending) begin
+        frame_count = 0;
+        restart_pending = 0;
+      end
       frame_number = frame_count[7:0];
       frame_count++;
       pages_in_frame = (frame_pages == 8'd0) ? 256 : int'(frame_pages);
@@ -242,6 +255,7 @@
         filling.link_order = link_pages;
         filling.frame_number = frame_number;
         filling.page_index = page_index[7:0];
+        filling.revision = revision;
         filling.last_page = (page_index == pages_in_frame - 1);
         filling.overrun = overrun_pending;
         filling.threshold = threshold;
