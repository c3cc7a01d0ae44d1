--- a/tb/zsr_chip_tb.sv
+++ b/tb/zsr_chip_tb.sv
@@ -285,21 +285,25 @@
   int stray_per_mille = 0;
   bit abort_traffic = 0;
 
+  // A hit is at or above the threshold, and often the threshold itself
   function automatic logic [11:0] hit_value(int threshold);
     if (threshold >= 4095)
       return 12'hFFF;
     if (chance(60))
-      return 12'(threshold + 1);
+      return 12'(threshold);
     return 12'(rand_range(threshold + 1, 4095));
   endfunction
 
-  // Background counts are low, with the threshold value itself now and then
+  // Background counts are low, with the count just below the threshold now and then. At
+  // threshold 0 no count misses, and the background is zero.
   function automatic logic [11:0] quiet_value(int threshold);
+    if (threshold == 0)
+      return 12'd0;
     if (chance(30))
-      return 12'(threshold);
+      return 12'(threshold - 1);
     if (chance(900))
-      return 12'(rand_range(0, threshold / 4));
-    return 12'(rand_range(0, threshold));
+      return 12'(rand_range(0, (threshold - 1) / 4));
+    return 12'(rand_range(0, threshold - 1));
   endfunction
 
   function automatic void fill_page(int threshold, int hit_per_mille);
@@ -315,7 +319,7 @@
     placed = 0;
     while (placed < hits) begin
       k = rand_range(0, 15);
-      if (counters[group * 16 + k] <= threshold) begin
+      if (counters[group * 16 + k] < threshold) begin
         counters[group * 16 + k] = hit_value(threshold);
         placed++;
       end
@@ -331,7 +335,7 @@
   function automatic int count_hits(int threshold);
     int hits = 0;
     for (int address = 0; address < 4096; address++)
-      if (counters[address] > threshold)
+      if (counters[address] >= threshold)
         hits++;
     return hits;
   endfunction
@@ -387,6 +391,31 @@
     send_words(first, count, start, next);
   endtask
 
+  // A page sent once the output has drained, so that its frames and entries can be counted.
+  // Word 2 of its last frame must show the threshold given.
+  task automatic send_page_alone(bit start, string page_name, int hits, int page_frames, int threshold);
+    int frames;
+    int cont_frames;
+    int entries;
+    wait_drained(200.0);
+    frames = frame_check.frames;
+    cont_frames = frame_check.cont_frames;
+    entries = frame_check.entries;
+    send_page(start);
+    wait_drained(200.0);
+    frames = frame_check.frames - frames;
+    cont_frames = frame_check.cont_frames - cont_frames;
+    entries = frame_check.entries - entries;
+    $display("run %s: %s: %0d entries in %0d frames, %0d with CONT, threshold word %h", test_name, page_name,
+             entries, frames, cont_frames, frame_check.threshold_word);
+    if (entries != hits)
+      fail($sformatf("%s: %0d entries, expected %0d", page_name, entries, hits));
+    if (frames != page_frames)
+      fail($sformatf("%s: %0d frames, expected %0d", page_name, frames, page_frames));
+    if (frame_check.threshold_word !== 16'(threshold))
+      fail($sformatf("%s: word 2 is %h, expected %h", page_name, frame_check.threshold_word, 16'(threshold)));
+  endtask
+
   // host side
   logic held_valid;
   logic [15:0] held_data;
@@ -1030,6 +1059,10 @@
   // packet right after a page's last counter reaches the next page while it waits behind the
   // host stall.
   task automatic run_config();
+    int hits;
+    int equal;
+    int offset;
+    int near_offsets[10] = '{0, 0, -1, 1, -7, 8, -16, 16, -256, 256};
     watchdog_us = 500.0;
     bring_up();
     send_config(THRESHOLD, 100);
@@ -1058,15 +1091,16 @@
     send_part(1000, 1048, 0);
     send_config(THRESHOLD, 50);
 
+    // two pages without a hit, the first sent as an empty frame and the second not at all
     for (int address = 0; address < 4096; address++)
-      counters[address] = 12'(rand_range(0, 50));
+      counters[address] = 12'(rand_range(0, 49));
     pack_page();
     send_part(0, 1024, 0);
     send_config(OUTPUT_OPTIONS, 0);
     send_part(1024, 1024, 0);
 
     for (int address = 0; address < 4096; address++)
-      counters[address] = 12'(rand_range(0, 50));
+      counters[address] = 12'(rand_range(0, 49));
     pack_page();
     send_part(0, 1024, 0);
     set_host_ready(1'b1);
@@ -1079,16 +1113,53 @@
     fill_page(3000, 20);
     send_page(1);
 
-    // FRAME_PAGES 0 means 256, so this page is not the last
+    // threshold edges
+    // A counter equal to the threshold is a hit. The others near it lie just across each
+    // nibble boundary of 0x5A7, on either side.
+    send_config(THRESHOLD, 12'h5A7);
+    hits = 0;
+    equal = 0;
+    for (int address = 0; address < 4096; address++) begin
+      if (address == 0 || address == 4095 || chance(250)) begin
+        offset = (address == 0 || address == 4095) ? 0 : near_offsets[rand_range(0, 9)];
+        counters[address] = 12'(12'h5A7 + offset);
+        if (offset >= 0)
+          hits++;
+        if (offset == 0)
+          equal++;
+      end else begin
+        counters[address] = 12'(rand_range(0, 12'h5A7 - 257));
+      end
+    end
+    $display("run %s: %0d counters equal to the threshold", test_name, equal);
+    send_page_alone(1, "threshold 0x5A7", hits, 1, 12'h5A7);
+
+    // Only saturated counters reach 4095, and 4094 is not a hit.
+    // FRAME_PAGES 0 means 256, so the pages from here on are not the last.
     send_config(FRAME_PAGES, 0);
     send_config(THRESHOLD, 4095);
-    fill_page(4000, 20);
-    send_page(1);
+    hits = 0;
+    for (int address = 0; address < 4096; address++) begin
+      if (address == 0 || address == 4095 || chance(20)) begin
+        counters[address] = 12'd4095;
+        hits++;
+      end else if (chance(100)) begin
+        counters[address] = 12'd4094;
+      end else begin
+        counters[address] = 12'(rand_range(0, 4094));
+      end
+    end
+    send_page_alone(1, "threshold 4095", hits, 1, 4095);
+
+    // At threshold 0 every counter is a hit, zeros too, so each page needs two frames.
     send_config(THRESHOLD, 0);
     send_config(OUTPUT_OPTIONS, 0);
     for (int address = 0; address < 4096; address++)
+      counters[address] = 12'd0;
+    send_page_alone(0, "threshold 0, zero counters", 4096, 2, 0);
+    for (int address = 0; address < 4096; address++)
       counters[address] = chance(20) ? 12'(rand_range(1, 4095)) : 12'd0;
-    send_page(0);
+    send_page_alone(0, "threshold 0", 4096, 2, 0);
     finish_run();
   endtask
 
@@ -1193,6 +1264,7 @@
   task automatic run_chip_reset();
     watchdog_us = 300.0;
     bring_up();
+    send_reset_value_page("no configuration since power-on");
     send_config(THRESHOLD, 300);
     send_config(FRAME_PAGES, 2);
     send_config(OUTPUT_OPTIONS, LONG_FORM);
@@ -1214,13 +1286,31 @@
     recover_from_reset();
     send_data_without_start();
 
-    // bank reset values: threshold 0, one page a frame, SEND_EMPTY, short form
-    for (int address = 0; address < 4096; address++)
-      counters[address] = chance(30) ? 12'(rand_range(1, 4095)) : 12'd0;
-    send_page(1);
+    send_reset_value_page("no configuration since rst_n");
     finish_run();
   endtask
 
+  // Zeros, ones and higher counts with the bank at its reset values: threshold 1, one page a
+  // frame, SEND_EMPTY and the short form. Every counter that is not zero is a hit.
+  task automatic send_reset_value_page(string page_name);
+    int hits;
+    for (int address = 0; address < 4096; address++) begin
+      if (chance(30))
+        counters[address] = 12'(rand_range(2, 4095));
+      else if (chance(20))
+        counters[address] = 12'd1;
+      else
+        counters[address] = 12'd0;
+    end
+    counters[4094] = 12'd1;
+    counters[4095] = 12'd0;
+    hits = 0;
+    for (int address = 0; address < 4096; address++)
+      if (counters[address] != 0)
+        hits++;
+    send_page_alone(1, page_name, hits, 1, 1);
+  endtask
+
   // Each reset at its minimum length, alone and together, stepped across the link and core
   // phases and the FIFO pointer positions, and each followed by an exact frame
   task automatic run_reset_sweep();
