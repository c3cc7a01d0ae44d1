--- a/tb/zsr_chip_tb.sv
+++ b/tb/zsr_chip_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [15:0] LONG_FORM = 16'h0002;
   localparam logic [15:0] LINK_RESET = 16'h0001;
   localparam logic [15:0] CORE_RESET = 16'h0002;
+  localparam logic [15:0] FRAME_RESTART = 16'h0004;
 
   // pins
   logic core_clk = 1'b0;
@@ -49,6 +50,7 @@
   int seed = 1;
   real core_period = 7.299;
   real watchdog_us = 400.0;
+  logic [3:0] revision = 4'd1;
   bit settings_done = 0;
 
   zsr_model model;
@@ -86,12 +88,15 @@
     if ($value$plusargs("seed=%d", value))
       seed = value;
     void'($value$plusargs("period_ns=%f", core_period));
+    if ($value$plusargs("revision=%d", value))
+      revision = 4'(value);
     prng_state = prng_state ^ (32'h9E3779B9 * (seed + 1));
     for (int i = 0; i < test_name.len(); i++)
       prng_state = prng_state * 33 + test_name[i];
     if (prng_state == 0)
       prng_state = 1;
     model = new();
+    model.revision = revision;
     frame_check = new(model, zsr_pkg::SCAN_WIDTH);
     settings_done = 1;
   end
@@ -392,7 +397,7 @@
   endtask
 
   // A page sent once the output has drained, so that its frames and entries can be counted.
-  // Word 2 of its last frame must show the threshold given.
+  // Word 2 of its last frame must show the revision and the threshold given.
   task automatic send_page_alone(bit start, string page_name, int hits, int page_frames, int threshold);
     int frames;
     int cont_frames;
@@ -412,8 +417,9 @@
       fail($sformatf("%s: %0d entries, expected %0d", page_name, entries, hits));
     if (frames != page_frames)
       fail($sformatf("%s: %0d frames, expected %0d", page_name, frames, page_frames));
-    if (frame_check.threshold_word !== 16'(threshold))
-      fail($sformatf("%s: word 2 is %h, expected %h", page_name, frame_check.threshold_word, 16'(threshold)));
+    if (frame_check.threshold_word !== {revision, 12'(threshold)})
+      fail($sformatf("%s: word 2 is %h, expected %h", page_name, frame_check.threshold_word,
+                     {revision, 12'(threshold)}));
   endtask
 
   // host side
@@ -452,6 +458,7 @@
         if ($isunknown(held_data))
           fail($sformatf("out_data %h has unknown bits", held_data));
         frame_check.push_word(held_data);
+        check_header(held_data);
         if (ready_fall_armed) begin
           words_after_fall++;
           if (words_after_fall > most_words_after_fall)
@@ -477,6 +484,23 @@
     end
   end
 
+  // frame headers
+  // Word 0 of every frame is kept for the runs that check frame numbers, and word 2 of every
+  // frame must carry the chip's revision in bits [15:12].
+  logic [15:0] frame_heads[$];
+  int revision_headers = 0;
+
+  function automatic void check_header(logic [15:0] word);
+    if (frame_check.got_words.size() == 1)
+      frame_heads.push_back(word);
+    if (frame_check.got_words.size() == 3) begin
+      revision_headers++;
+      if (word[15:12] !== revision)
+        fail($sformatf("frame header word 2 is %h: revision %0d, expected revision %0d", word, word[15:12],
+                       revision));
+    end
+  endfunction
+
   // host_ready changes away from the output clock edges, at a random point of the core cycle
   task automatic set_host_ready(bit value);
     @(posedge out_clk);
@@ -829,6 +853,7 @@
     $display("run %s: %0d link pages, %0d host stalls, at most %0d words after a fall, resumed within %0d edges",
              test_name, model.link_pages, stalls, most_words_after_fall, most_resume_edges);
     $display("run %s: %0d link cycles with link_hold high", test_name, hold_cycles);
+    $display("run %s: revision %0d expected in %0d frame headers", test_name, revision, revision_headers);
     if (frame_check.errors == 0)
       $display("BENCH PASS");
     else
@@ -1549,6 +1574,271 @@
     finish_run();
   endtask
 
+  // frame restart
+  // Pages with a few hits, the first of each frame sent with a frame start
+  task automatic send_frame(int pages, int threshold);
+    for (int page = 0; page < pages; page++) begin
+      fill_page(threshold, 30);
+      send_page(page == 0);
+    end
+  endtask
+
+  // Word 0 of the frames sent since frame_heads held "first" words must show these numbers. The
+  // model's numbers are compared at every frame, and these follow the interface rules directly.
+  // Revision 0 ignores FRAME_RESTART, so there only the model's numbers apply.
+  task automatic check_frame_numbers(string step, int first, int numbers[$]);
+    string seen;
+    string expected;
+    wait_drained(200.0);
+    seen = "";
+    expected = "";
+    for (int i = first; i < frame_heads.size(); i++)
+      seen = {seen, $sformatf(" %0d", frame_heads[i][15:8])};
+    foreach (numbers[i])
+      expected = {expected, $sformatf(" %0d", numbers[i])};
+    $display("run %s: %s: frame numbers%s", test_name, step, seen);
+    if (revision != 4'd0 && seen != expected)
+      fail($sformatf("%s: frame numbers%s, expected%s", step, seen, expected));
+  endtask
+
+  task automatic run_restart_plain();
+    int first;
+    watchdog_us = 300.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    repeat (3)
+      send_frame(1, 300);
+    wait_drained(100.0);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    link_idle(20);
+    repeat (3)
+      send_frame(1, 300);
+    check_frame_numbers("restart between frames", first, '{0, 1, 2, 0, 1, 2});
+    finish_run();
+  endtask
+
+  // Several writes make one restart, and writes with the bit clear leave a pending one alone
+  task automatic run_restart_twice();
+    int first;
+    watchdog_us = 300.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    repeat (2)
+      send_frame(1, 300);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_config(THRESHOLD, 310);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    repeat (2)
+      send_frame(1, 310);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_config(SOFT_RESET, 16'h0000);
+    send_config(SOFT_RESET, 16'hFFF8);
+    repeat (2)
+      send_frame(1, 310);
+    check_frame_numbers("three writes, then one write and two with the bit clear", first, '{0, 1, 0, 1, 0, 1});
+    finish_run();
+  endtask
+
+  // The restart waits through the link reset of its own word, a failed training and a frame
+  // start that the untrained receiver ignores. The page filled before the reset keeps number 2.
+  task automatic run_restart_link_reset();
+    int first;
+    watchdog_us = 400.0;
+    bring_up();
+    send_config(THRESHOLD, 400);
+    send_config(FRAME_PAGES, 2);
+    send_config(OUTPUT_OPTIONS, LONG_FORM);
+    first = frame_heads.size();
+    repeat (2)
+      send_frame(2, 400);
+    fill_page(400, 40);
+    send_page(1);
+    fill_page(400, 40);
+    pack_page();
+    send_part(0, 700, 0);
+    soft_reset(LINK_RESET | FRAME_RESTART, 700, 1);
+    send_data_without_start();
+    repeat (2)
+      send_frame(2, 400);
+    check_frame_numbers("restart with LINK_RESET", first, '{0, 0, 1, 1, 2, 0, 0, 1, 1});
+    finish_run();
+  endtask
+
+  // The core reset of the same word clears the restart with the frame number, so the frames
+  // after it count from 0 once
+  task automatic run_restart_core_reset();
+    int first;
+    watchdog_us = 400.0;
+    bring_up();
+    send_config(THRESHOLD, 400);
+    send_config(FRAME_PAGES, 2);
+    send_config(OUTPUT_OPTIONS, LONG_FORM);
+    first = frame_heads.size();
+    repeat (2)
+      send_frame(2, 400);
+    check_frame_numbers("before the reset", first, '{0, 0, 1, 1});
+    fill_page(400, 100);
+    send_page(1);
+    fill_page(400, 40);
+    pack_page();
+    send_part(0, 300, 0);
+    soft_reset(CORE_RESET | FRAME_RESTART, 300, 0);
+    first = frame_heads.size();
+    repeat (3)
+      send_frame(2, 400);
+    check_frame_numbers("after the restart with CORE_RESET", first, '{0, 0, 1, 1, 2, 2});
+    finish_run();
+  endtask
+
+  // A restart in the middle of page 1 of a three-page frame leaves the frame's pages at their
+  // number, and the pages are still in the chip at the next frame start.
+  task automatic run_restart_mid_frame();
+    int first;
+    watchdog_us = 500.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(FRAME_PAGES, 3);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    send_frame(3, 300);
+    fill_page(300, 30);
+    send_page(1);
+    fill_page(300, 30);
+    pack_page();
+    send_part(0, 1000, 0);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_part(1000, 1048, 0);
+    fill_page(300, 30);
+    send_page(0);
+    repeat (2)
+      send_frame(3, 300);
+    check_frame_numbers("restart inside a frame", first, '{0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1});
+    finish_run();
+  endtask
+
+  // The restart and the next frame start arrive after a page's CONT frame and before the frame
+  // that completes the page, which the host holds back. Both frames keep the page's number.
+  task automatic run_restart_cont();
+    int first;
+    realtime start;
+    watchdog_us = 500.0;
+    bring_up();
+    send_config(THRESHOLD, 1000);
+    send_config(FRAME_PAGES, 1);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    send_frame(1, 1000);
+    fill_page(1000, 560);
+    while (count_hits(1000) <= 2200)
+      counters[rand_range(0, 4095)] = hit_value(1000);
+    send_page(1);
+    start = $realtime;
+    while (frame_check.part != 1 && $realtime - start < 100000.0)
+      link_idle(1);
+    set_host_ready(1'b0);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    fill_page(1000, 30);
+    pack_page();
+    send_part(0, 1024, 1);
+    if (frame_check.part != 1)
+      fail("the restart and the next frame start did not arrive between the frames of the CONT page");
+    set_host_ready(1'b1);
+    send_part(1024, 1024, 0);
+    send_frame(1, 1000);
+    check_frame_numbers("restart between the frames of a CONT page", first, '{0, 1, 1, 0, 1});
+    finish_run();
+  endtask
+
+  // A frame start in the link cycle right after the configuration burst that ends with the
+  // restart, while the previous frame is still in the chip. Then a restart right after the first
+  // burst of a frame, which keeps its number.
+  task automatic run_restart_burst();
+    int first;
+    watchdog_us = 400.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(FRAME_PAGES, 2);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    repeat (2)
+      send_frame(2, 300);
+
+    // Configuration words take no room, so link_hold stays low once it has fallen. send_burst
+    // does not wait for it, and the frame start takes the link cycle after the restart.
+    while (hold_seen())
+      link_idle(1);
+    fill_page(350, 30);
+    pack_page();
+    send_config(THRESHOLD, 350);
+    send_config(FRAME_PAGES, 1);
+    send_config(OUTPUT_OPTIONS, LONG_FORM);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_burst(1, 0, 64);
+    send_part(64, 1984, 0);
+
+    while (hold_seen())
+      link_idle(1);
+    fill_page(350, 30);
+    pack_page();
+    send_burst(1, 0, 64);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_part(64, 1984, 0);
+    send_frame(1, 350);
+    check_frame_numbers("frame start right behind the restart", first, '{0, 0, 1, 1, 0, 1, 0});
+    finish_run();
+  endtask
+
+  // With the host stalled until every page holds data, the first page of the restarted frame
+  // finds no free input page and is dropped. The frame still takes number 0, and its second
+  // page reports OVERRUN.
+  task automatic run_restart_overrun();
+    int first;
+    int next;
+    watchdog_us = 400.0;
+    bring_up();
+    send_config(THRESHOLD, 600);
+    send_config(FRAME_PAGES, 1);
+    send_config(OUTPUT_OPTIONS, LONG_FORM);
+    first = frame_heads.size();
+    set_host_ready(1'b0);
+    for (int page = 0; page < 4; page++) begin
+      fill_page(600, rand_range(20, 40));
+      pack_page();
+      send_words(0, 2048, 1, next, 0, 1);
+    end
+    link_idle(400);
+    if (!hold_seen())
+      fail("link_hold low with both input pages full and the host stalled");
+
+    send_config(FRAME_PAGES, 2);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    fill_page(600, 30);
+    pack_page();
+    for (int word = 0; word < 2048; word += 64) begin
+      link_cycle(1'b1, {(word == 0) ? 4'd1 : 4'd2, 4'd0, 10'd0, 6'd63});
+      if (word == 0)
+        model.frame_start();
+      for (int i = word; i < word + 64; i++)
+        link_cycle(1'b0, page_words[i]);
+    end
+    model.lost_page();
+    frame_check.arm_overrun();
+    link_idle(200);
+    set_host_ready(1'b1);
+    wait_hold_low(200000.0, "after the host stall");
+
+    fill_page(600, 30);
+    send_page(0);
+    send_frame(2, 600);
+    check_frame_numbers("restarted frame without its first page", first, '{0, 1, 2, 3, 0, 1, 1});
+    finish_run();
+  endtask
+
   initial begin : main
     wait (settings_done);
     $display("run %s seed %0d core period %0.3f ns scan width %0d", test_name, seed, core_period,
@@ -1567,6 +1857,14 @@
       "reset_sweep": run_reset_sweep();
       "test_mode": run_test_mode();
       "scan_guard": run_scan_guard();
+      "restart_plain": run_restart_plain();
+      "restart_twice": run_restart_twice();
+      "restart_link_reset": run_restart_link_reset();
+      "restart_core_reset": run_restart_core_reset();
+      "restart_mid_frame": run_restart_mid_frame();
+      "restart_cont": run_restart_cont();
+      "restart_burst": run_restart_burst();
+      "restart_overrun": run_restart_overrun();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL unknown run");
