--- a/tb/sram_clock_probe.sv
+++ b/tb/sram_clock_probe.sv
@@ -0,0 +1,54 @@
+`timescale 1ns/1ps
+
+// Func mode clock watch on one SRAM macro, bound into every instance of the macro model
+module sram_clock_probe (
+  input logic clk,
+  input logic enable
+);
+
+  int func_edges = 0;
+  int reported_edges = 0;
+  int idle_edges = 0;
+  bit armed = 0;
+  string macro_name;
+
+  initial macro_name = $sformatf("%m");
+
+  wire func_mode = zsr_chip_tb.test_mode === 1'b0;
+
+  // The page gates may hold unknown values until the power-on reset, so the watch starts when
+  // rst_n first rises
+  always @(posedge zsr_chip_tb.rst_n)
+    armed = 1;
+
+  // Failures count with the bench's own, so that the run ends in BENCH FAIL
+  function automatic void fail(string message);
+    zsr_chip_tb.fail($sformatf("%s: %s", macro_name, message));
+  endfunction
+
+  // every macro clock edge in func mode
+  always @(posedge clk) begin
+    if (armed && func_mode) begin
+      func_edges++;
+      if (enable !== 1'b1)
+        fail($sformatf("clock edge with A_MEN %b in func mode", enable));
+      if (zsr_chip_tb.between_frames)
+        idle_edges++;
+    end
+  end
+
+  // windows between frames
+  always @(posedge zsr_chip_tb.between_frames)
+    idle_edges = 0;
+
+  always @(negedge zsr_chip_tb.between_frames) begin
+    zsr_chip_tb.idle_watch_report(macro_name, idle_edges, func_edges - reported_edges);
+    reported_edges = func_edges;
+  end
+
+endmodule
+
+bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_clock_probe u_clock_probe (
+  .clk    (A_CLK),
+  .enable (A_MEN)
+);
--- a/tb/zsr_chip_tb.sv
+++ b/tb/zsr_chip_tb.sv
@@ -1839,6 +1839,191 @@
     finish_run();
   endtask
 
+  // macro clocks between frames
+  // The clock watch bound into each macro reports at the end of every window, so a run that
+  // checks the window fails if the watch is missing from the bench.
+  localparam int MACROS = 12;
+  bit between_frames = 0;
+  int idle_reports = 0;
+  int idle_func_edges = 0;
+
+  function automatic void idle_watch_report(string macro_name, int idle_edges, int func_edges);
+    idle_reports++;
+    idle_func_edges += func_edges;
+    if (idle_edges != 0)
+      fail($sformatf("%s: %0d clock edges between frames", macro_name, idle_edges));
+  endfunction
+
+  task automatic check_idle_macros(string step);
+    int reports;
+    int func_edges;
+    wait_drained(100.0);
+    link_idle(20);
+    reports = idle_reports;
+    func_edges = idle_func_edges;
+    between_frames = 1;
+    link_idle(1000);
+    between_frames = 0;
+    #(0.1);
+    $display("run %s: %s: %0d macros watched between frames, %0d func clock edges before", test_name, step,
+             idle_reports - reports, idle_func_edges - func_edges);
+    if (idle_reports - reports != MACROS)
+      fail($sformatf("%s: %0d of %0d macros reported between frames", step, idle_reports - reports, MACROS));
+    else if (idle_func_edges - func_edges == 0)
+      fail($sformatf("%s: no macro had a clock edge in func mode", step));
+  endtask
+
+  // Writes with bit 2 set to every address but SOFT_RESET's, including the unlisted ones and
+  // FRAME_PAGES, which differs from it in bit 1 alone. None of them may restart the numbering.
+  task automatic run_config_alias();
+    int first;
+    watchdog_us = 400.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(FRAME_PAGES, 1);
+    send_config(OUTPUT_OPTIONS, 0);
+    first = frame_heads.size();
+    repeat (2)
+      send_frame(1, 300);
+    check_idle_macros("after two frames");
+
+    // FRAME_PAGES is copied at the frame start, so 4 never takes effect
+    send_config(THRESHOLD, 16'h0134);
+    send_config(FRAME_PAGES, 16'h0004);
+    send_config(OUTPUT_OPTIONS, 16'h0004);
+    for (int target = 4; target < 16; target++)
+      send_config(4'(target), 16'h0004 | 16'(rand32()));
+    send_config(FRAME_PAGES, 16'hFF01);
+    repeat (2)
+      send_frame(1, 16'h0134);
+    send_config(SOFT_RESET, FRAME_RESTART);
+    send_frame(1, 16'h0134);
+    send_config(FRAME_PAGES, 16'h0005);
+    send_config(FRAME_PAGES, 16'h0001);
+    send_frame(1, 16'h0134);
+    check_frame_numbers("writes with bit 2 set to other addresses, then a restart", first, '{0, 1, 2, 3, 0, 1});
+    check_idle_macros("after the last frame");
+    finish_run();
+  endtask
+
+  // frame length
+  // A whole page of data bursts right after a frame's last page must be dropped
+  task automatic send_page_after_frame();
+    int dropped;
+    dropped = model.dropped_words;
+    fill_page(model.threshold, 30);
+    send_page(0);
+    if (model.dropped_words - dropped != 2048)
+      fail($sformatf("the model kept %0d words sent after the frame's last page",
+                     2048 - model.dropped_words + dropped));
+  endtask
+
+  // Pages with a few hits, one at least, so that every page gives a frame
+  task automatic send_sparse_frame(int pages, int threshold);
+    for (int page = 0; page < pages; page++) begin
+      fill_page(threshold, 3);
+      counters[rand_range(0, 4095)] = hit_value(threshold);
+      send_page(page == 0);
+    end
+  endtask
+
+  // Page indexes 64 and up need bit 6 of the index, and the last of 65 pages ends the frame
+  task automatic run_frame_end();
+    int first;
+    int pages;
+    watchdog_us = 2000.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(OUTPUT_OPTIONS, 0);
+    send_config(FRAME_PAGES, 2);
+    send_sparse_frame(2, 300);
+    send_page_after_frame();
+
+    send_config(FRAME_PAGES, 65);
+    first = frame_heads.size();
+    send_sparse_frame(65, 300);
+    send_page_after_frame();
+    check_idle_macros("after a frame of 65 pages");
+    pages = frame_heads.size() - first;
+    if (pages != 65)
+      fail($sformatf("a frame of 65 pages gave %0d frames", pages));
+    for (int page = 0; page < pages; page++)
+      if (frame_heads[first + page] !== {8'd1, 8'(page)}) begin
+        fail($sformatf("page %0d of 65: word 0 is %h, expected %h", page, frame_heads[first + page],
+                       {8'd1, 8'(page)}));
+        break;
+      end
+    $display("run %s: %0d frames for a frame of 65 pages, last word 0 %h", test_name, pages,
+             frame_heads[frame_heads.size() - 1]);
+
+    send_config(FRAME_PAGES, 1);
+    send_sparse_frame(1, 300);
+    send_page_after_frame();
+    finish_run();
+  endtask
+
+  // Both input pages in capture with hits all over them. Before capture, func mode scans two
+  // pages of zeros, so every macro last read zeros, and a macro that skips its capture accesses
+  // would give fewer entries. out_data shows the scan outputs, so the words are counted.
+  task automatic run_capture_pages();
+    zsr_page page;
+    logic [15:0] frame_words[$];
+    int expected_words;
+    realtime start;
+    watchdog_us = 300.0;
+    bring_up();
+    send_config(THRESHOLD, 300);
+    send_config(FRAME_PAGES, 2);
+    send_config(OUTPUT_OPTIONS, 0);
+    for (int address = 0; address < 4096; address++)
+      counters[address] = 12'd0;
+    send_page(1);
+    send_page(0);
+    link_idle(600);
+    check_idle_macros("after two pages of zeros");
+
+    enter_test_mode();
+    test_mode_reset();
+    capture_count_on = 1;
+    train();
+    wait_hold_low(3000.0, "in capture");
+    send_config(THRESHOLD, 2048);
+    send_config(FRAME_PAGES, 2);
+    send_config(OUTPUT_OPTIONS, 0);
+    for (int link_page = 0; link_page < 2; link_page++) begin
+      for (int address = 0; address < 4096; address++)
+        counters[address] = chance(250) ? 12'(rand_range(2048, 4095)) : 12'(rand_range(0, 2047));
+      send_page(link_page == 0);
+    end
+    expected_words = 0;
+    while (model.expected.size() != 0) begin
+      page = model.expected.pop_front();
+      page.build_frame(frame_words, 0, page.hits(), 0, 0);
+      expected_words += frame_words.size();
+      $display("run %s: capture page %0d: %0d hits", test_name, page.page_index, page.hits());
+    end
+    start = $realtime;
+    while (capture_words < expected_words && $realtime - start < 50000.0)
+      @(posedge test_clk);
+    repeat (200)
+      @(posedge test_clk);
+    capture_count_on = 0;
+    $display("run %s: %0d words in capture, expected %0d", test_name, capture_words, expected_words);
+    if (capture_words != expected_words)
+      fail($sformatf("%0d words left in capture, expected %0d", capture_words, expected_words));
+    leave_test_mode();
+
+    assert_reset(100.0);
+    checks_on = 1;
+    monitor_on = 1;
+    recover_from_reset();
+    send_config(THRESHOLD, 300);
+    fill_page(300, 30);
+    send_page(1);
+    check_idle_macros("after capture");
+    finish_run();
+  endtask
+
   initial begin : main
     wait (settings_done);
     $display("run %s seed %0d core period %0.3f ns scan width %0d", test_name, seed, core_period,
@@ -1865,6 +2050,9 @@
       "restart_cont": run_restart_cont();
       "restart_burst": run_restart_burst();
       "restart_overrun": run_restart_overrun();
+      "config_alias": run_config_alias();
+      "frame_end": run_frame_end();
+      "capture_pages": run_capture_pages();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL unknown run");
