--- a/tb/clock_gate_watch.sv
+++ b/tb/clock_gate_watch.sv
@@ -0,0 +1,146 @@
+`timescale 1ns/1ps
+
+// Clock watch on one clock gate, bound into the kit cell of every clock_gate
+module clock_gate_watch (
+  input logic clk,
+  input logic gated_clk
+);
+
+  string gate_name;
+  bit divider = 0;
+  bit held_in_shift = 0;
+
+  function automatic bit named(string part);
+    for (int i = 0; i + part.len() <= gate_name.len(); i++)
+      if (gate_name.substr(i, i + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  // the divider's gate and the gates that release 1.6 adds, by instance name
+  initial begin
+    gate_name = $sformatf("%m");
+    divider = named("u_clock_divider_gate");
+    held_in_shift = named("u_page0_clock_gate") || named("u_page1_clock_gate") || named("u_word_gate") ||
+                    named("u_in_word_gate") || named("u_slot_gate") || named("u_record_gate");
+  end
+
+  // Failures count with the bench's own, so that the run ends in BENCH FAIL
+  function automatic void fail(string message);
+    zsr_chip_tb.fail($sformatf("%s: %s", gate_name, message));
+  endfunction
+
+  // func mode edges and windows between frames
+  // The gate enables may be unknown until the power-on reset, so counting starts when rst_n first
+  // rises.
+  wire func_mode = zsr_chip_tb.test_mode === 1'b0;
+  bit armed = 0;
+  int func_edges = 0;
+  int reported_edges = 0;
+  int idle_edges = 0;
+
+  always @(posedge zsr_chip_tb.rst_n)
+    armed = 1;
+
+  always @(posedge gated_clk) begin
+    if (armed && func_mode) begin
+      func_edges++;
+      if (zsr_chip_tb.between_frames)
+        idle_edges++;
+    end
+  end
+
+  always @(posedge zsr_chip_tb.between_frames)
+    idle_edges = 0;
+
+  always @(negedge zsr_chip_tb.between_frames) begin
+    zsr_chip_tb.gate_idle_report(gate_name, divider, idle_edges, func_edges - reported_edges);
+    reported_edges = func_edges;
+  end
+
+  // shift at the pins
+  // scan_en changes on a falling edge of test_clk, and the first rising edge after it is left
+  // to settle.
+  wire shifting = zsr_chip_tb.test_mode === 1'b1 && zsr_chip_tb.scan_en === 1'b1;
+  realtime shift_start = 0.0;
+  int shift_falls = 0;
+
+  always @(posedge shifting) begin
+    shift_start = $realtime;
+    shift_falls = 0;
+  end
+
+  always @(negedge zsr_chip_tb.test_clk)
+    if (shifting && $realtime > shift_start)
+      shift_falls++;
+
+  wire settled = shifting && shift_falls > 0;
+
+  // every clock edge in shift
+  // The output edge comes in the same time step as the input edge, but not always before this
+  // block runs, so the two rise times are compared on the falling edge.
+  realtime clk_rise = -1.0;
+  realtime gated_rise = -1.0;
+  bit shift_rise = 0;
+  int shift_edges = 0;
+
+  always @(posedge clk) begin
+    clk_rise = $realtime;
+    shift_rise = held_in_shift && settled;
+  end
+
+  always @(posedge gated_clk)
+    gated_rise = $realtime;
+
+  always @(negedge clk) begin
+    if (shift_rise) begin
+      shift_rise = 0;
+      shift_edges++;
+      if (gated_rise != clk_rise)
+        fail($sformatf("held back the clock edge at %0.3f ns in shift, edge %0d", clk_rise, shift_edges));
+    end
+  end
+
+  // staggered shift
+  // A unit gate passes its group's edge alone in shift, one in four, so no two of its edges may be
+  // closer than four edges of its root clock. rst_n clears the phase counter, which then selects
+  // group 0 on every edge, so the count starts again after it.
+  int root_edges = 0;
+  int last_pass = -1;
+  int stagger_edges = 0;
+  bit stagger_rise = 0;
+
+  always @(posedge shifting)
+    last_pass = -1;
+
+  always @(posedge clk) begin
+    root_edges++;
+    stagger_rise = !held_in_shift && settled && zsr_chip_tb.rst_n === 1'b1;
+    if (zsr_chip_tb.rst_n !== 1'b1)
+      last_pass = -1;
+  end
+
+  always @(negedge clk) begin
+    if (stagger_rise) begin
+      stagger_rise = 0;
+      if (gated_rise == clk_rise) begin
+        stagger_edges++;
+        if (last_pass >= 0 && root_edges - last_pass < 4)
+          fail($sformatf("passed clock edges %0d root edges apart in shift, at %0.3f ns", root_edges - last_pass,
+                         clk_rise));
+        last_pass = root_edges;
+      end
+    end
+  end
+
+  always @(zsr_chip_tb.watch_summary)
+    zsr_chip_tb.gate_shift_report(gate_name, held_in_shift, held_in_shift ? shift_edges : stagger_edges);
+
+endmodule
+
+// The mutant runs flatten the clock_gate wrappers away and keep only the kit cells, so the watch
+// binds into the cell.
+bind sg13g2_slgcp_1 clock_gate_watch u_clock_watch (
+  .clk       (CLK),
+  .gated_clk (GCLK)
+);
--- a/tb/data_clock_watch.sv
+++ b/tb/data_clock_watch.sv
@@ -0,0 +1,68 @@
+`timescale 1ns/1ps
+
+// Root clock watch on one SRAM's read data register, bound into every sram_256x64
+module data_clock_watch (
+  input logic data_clk
+);
+
+  string register_name;
+
+  initial register_name = $sformatf("%m");
+
+  // Failures count with the bench's own, so that the run ends in BENCH FAIL
+  function automatic void fail(string message);
+    zsr_chip_tb.fail($sformatf("%s: %s", register_name, message));
+  endfunction
+
+  // root clock pins
+  realtime core_rise = -1.0;
+  realtime test_rise = -1.0;
+
+  always @(posedge zsr_chip_tb.core_clk)
+    core_rise = $realtime;
+
+  always @(posedge zsr_chip_tb.test_clk)
+    test_rise = $realtime;
+
+  // every data clock edge
+  // The pin is high before data_clk can follow it. Its rise time may be recorded after this block
+  // runs in the same time step, so the times are compared on the falling edge.
+  realtime data_rise = -1.0;
+  bit test_edge = 0;
+  bit rise_seen = 0;
+  int func_edges = 0;
+  int test_edges = 0;
+
+  always @(posedge data_clk) begin
+    data_rise = $realtime;
+    test_edge = zsr_chip_tb.test_mode === 1'b1;
+    rise_seen = 1;
+    if (test_edge && zsr_chip_tb.test_clk !== 1'b1)
+      fail($sformatf("data_clk rose with test_clk %b in a test mode", zsr_chip_tb.test_clk));
+    if (!test_edge && zsr_chip_tb.core_clk !== 1'b1)
+      fail($sformatf("data_clk rose with core_clk %b in func mode", zsr_chip_tb.core_clk));
+  end
+
+  always @(negedge data_clk) begin
+    if (rise_seen) begin
+      rise_seen = 0;
+      if (test_edge) begin
+        test_edges++;
+        if (test_rise != data_rise)
+          fail($sformatf("data_clk rose at %0.3f ns, test_clk last at %0.3f ns", data_rise, test_rise));
+      end else begin
+        func_edges++;
+        if (core_rise != data_rise)
+          fail($sformatf("data_clk rose at %0.3f ns, core_clk last at %0.3f ns", data_rise, core_rise));
+      end
+    end
+  end
+
+  always @(zsr_chip_tb.watch_summary)
+    zsr_chip_tb.data_clock_report(register_name, func_edges, test_edges);
+
+endmodule
+
+bind sram_256x64 data_clock_watch u_data_clock_watch (
+  .data_clk (data_clk)
+);
--- a/tb/reset_bypass_watch.sv
+++ b/tb/reset_bypass_watch.sv
@@ -0,0 +1,80 @@
+`timescale 1ns/1ps
+
+// Test mode bypass watch on one reset synchronizer, bound into the bypass cell of every reset_sync
+module reset_bypass_watch (
+  input logic arst_n,
+  input logic rst_n
+);
+
+  string sync_name;
+  bit watched = 0;
+
+  function automatic bit named(string part);
+    for (int i = 0; i + part.len() <= sync_name.len(); i++)
+      if (sync_name.substr(i, i + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  // The cell kind also serves the scan output multiplexers, which stay unwatched
+  initial begin
+    sync_name = $sformatf("%m");
+    watched = named("_reset_sync");
+  end
+
+  // Failures count with the bench's own, so that the run ends in BENCH FAIL
+  function automatic void fail(string message);
+    zsr_chip_tb.fail($sformatf("%s: %s", sync_name, message));
+  endfunction
+
+  // test mode at the chip's pin
+  // Every root takes test_clk in the test modes. The first falling edge after the pin rises is
+  // left to settle.
+  wire test_mode_pin = zsr_chip_tb.test_mode === 1'b1;
+  realtime test_start = 0.0;
+  int test_falls = 0;
+
+  always @(posedge test_mode_pin) begin
+    test_start = $realtime;
+    test_falls = 0;
+  end
+
+  always @(negedge zsr_chip_tb.test_clk)
+    if (test_mode_pin && $realtime > test_start)
+      test_falls++;
+
+  wire settled = watched && test_mode_pin && test_falls > 0;
+
+  // every clock edge in a test mode
+  // A synchronizer left in place holds rst_n low over the first edges after arst_n rises, so a
+  // release counts once an edge has checked it.
+  bit release_pending = 0;
+  int releases = 0;
+  int test_edges = 0;
+
+  always @(posedge arst_n)
+    release_pending = test_mode_pin;
+
+  always @(posedge zsr_chip_tb.test_clk) begin
+    if (settled) begin
+      test_edges++;
+      if (rst_n !== arst_n)
+        fail($sformatf("rst_n %b with arst_n %b at a clock edge in a test mode", rst_n, arst_n));
+      if (release_pending && arst_n === 1'b1)
+        releases++;
+      release_pending = 0;
+    end
+  end
+
+  always @(zsr_chip_tb.watch_summary)
+    if (watched)
+      zsr_chip_tb.reset_bypass_report(sync_name, test_edges, releases);
+
+endmodule
+
+// The mutant runs flatten reset_sync away and keep only the kit cells, so the watch binds into the
+// bypass multiplexer.
+bind sg13g2_mux2_1 reset_bypass_watch u_bypass_watch (
+  .arst_n (A1),
+  .rst_n  (X)
+);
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
@@ -539,14 +539,16 @@
   end
 
   // Output phase: out_valid and out_data change only just after a rising edge of out_clk.
-  // Entering a reset may clear out_valid at any edge.
+  // Entering a reset may clear out_valid at any edge, unless the run sets strict_output_phase.
+  bit strict_output_phase = 0;
+
   always @(out_valid or out_data) begin : output_phase
     realtime changed;
     changed = $realtime;
     #0.001;
     if (checks_on && !test_mode && rst_n === 1'b1 && changed != test_mode_left) begin
       if (changed - last_out_rise > 0.25 * core_period || changed < last_out_rise) begin
-        if (!((core_reset_pending || reset_mute) && out_valid === 1'b0))
+        if (strict_output_phase || !((core_reset_pending || reset_mute) && out_valid === 1'b0))
           fail($sformatf("out_valid/out_data changed %0.3f ns after the rising edge of out_clk",
                          changed - last_out_rise));
       end
@@ -840,12 +842,89 @@
     end
   endtask
 
+  // watches over a whole run
+  // A run with +watches has the gate and reset watches bound, and with +data_watch the data clock
+  // watch too, and goes through shift, a reset in a test mode and both clock modes. Every watch
+  // reports at its end and must have checked at least one edge.
+  localparam int GATES = 30;
+  localparam int SHIFT_GATES = 23;
+  localparam int RESET_SYNCS = 5;
+  localparam int DATA_REGISTERS = 12;
+  bit watches_on = 0;
+  event watch_summary;
+  int summary_gates = 0;
+  int summary_shift_gates = 0;
+  int summary_shift_edges = 0;
+  int summary_stagger_edges = 0;
+  int summary_resets = 0;
+  int summary_releases = 0;
+  int summary_registers = 0;
+  int summary_func_edges = 0;
+  int summary_test_edges = 0;
+
+  bit data_watch_on = 0;
+
+  initial begin
+    watches_on = $test$plusargs("watches");
+    data_watch_on = $test$plusargs("data_watch");
+  end
+
+  function automatic void gate_shift_report(string gate_name, bit held_in_shift, int shift_edges);
+    summary_gates++;
+    if (held_in_shift) begin
+      summary_shift_gates++;
+      summary_shift_edges += shift_edges;
+    end else begin
+      summary_stagger_edges += shift_edges;
+    end
+    if (shift_edges == 0)
+      fail($sformatf("%s: no clock edge checked in shift", gate_name));
+  endfunction
+
+  function automatic void reset_bypass_report(string sync_name, int test_edges, int releases);
+    summary_resets++;
+    summary_releases += releases;
+    if (releases == 0)
+      fail($sformatf("%s: no release checked in a test mode, %0d clock edges", sync_name, test_edges));
+  endfunction
+
+  function automatic void data_clock_report(string register_name, int func_edges, int test_edges);
+    summary_registers++;
+    summary_func_edges += func_edges;
+    summary_test_edges += test_edges;
+    if (func_edges == 0 || test_edges == 0)
+      fail($sformatf("%s: %0d data clock edges in func mode and %0d in test modes", register_name, func_edges,
+                     test_edges));
+  endfunction
+
+  task automatic check_watches();
+    -> watch_summary;
+    #(0.1);
+    $display("run %s: %0d clock gates reported, %0d held open in shift over %0d edges, unit gates %0d staggered edges",
+             test_name, summary_gates, summary_shift_gates, summary_shift_edges, summary_stagger_edges);
+    $display("run %s: %0d reset synchronizers reported, %0d releases in test modes", test_name, summary_resets,
+             summary_releases);
+    if (data_watch_on)
+      $display("run %s: %0d read data registers reported, %0d func and %0d test mode data clock edges", test_name,
+               summary_registers, summary_func_edges, summary_test_edges);
+    if (summary_gates != GATES)
+      fail($sformatf("%0d of %0d clock gates reported", summary_gates, GATES));
+    if (summary_shift_gates != SHIFT_GATES)
+      fail($sformatf("%0d of %0d gates held open in shift reported", summary_shift_gates, SHIFT_GATES));
+    if (summary_resets != RESET_SYNCS)
+      fail($sformatf("%0d of %0d reset synchronizers reported", summary_resets, RESET_SYNCS));
+    if (data_watch_on && summary_registers != DATA_REGISTERS)
+      fail($sformatf("%0d of %0d read data registers reported", summary_registers, DATA_REGISTERS));
+  endtask
+
   task automatic finish_run();
     stall_process_on = 0;
     if (host_ready !== 1'b1)
       set_host_ready(1'b1);
     wait_drained(200.0);
     link_idle(300);
+    if (watches_on)
+      check_watches();
     frame_check.final_check();
     $display("run %s seed %0d: %0d frames, %0d words, %0d entries, %0d CONT, %0d empty, %0d truncated",
              test_name, seed, frame_check.frames, frame_check.words, frame_check.entries, frame_check.cont_frames,
@@ -1286,6 +1365,135 @@
     finish_run();
   endtask
 
+  // core reset phase at the pins
+  // The core reset sets link_hold at once, so with link_hold low at the write its rise marks the
+  // core edge at which the reset took effect, and the last rise of out_clk gives that edge's phase.
+  bit phase_reset_armed = 0;
+  bit valid_at_write = 0;
+  logic valid_before_edge;
+  int resets_at_rise = 0;
+  int resets_at_fall = 0;
+  int resets_unmeasured = 0;
+  int resets_without_word = 0;
+
+  always @(negedge core_clk)
+    valid_before_edge = out_valid;
+
+  always @(posedge link_hold) begin : core_reset_edge
+    realtime rise;
+    logic valid;
+    rise = $realtime;
+    valid = valid_before_edge;
+    #0.001;
+    if (phase_reset_armed) begin
+      phase_reset_armed = 0;
+      if (rise - last_out_rise < 0.5 * core_period)
+        resets_at_rise++;
+      else
+        resets_at_fall++;
+      if (!valid_at_write || valid !== 1'b1)
+        resets_without_word++;
+      $display("run %s: core reset at %0.3f ns, %0.3f ns after out_clk rose, out_valid %b at the write and %b before",
+               test_name, rise, rise - last_out_rise, valid_at_write, valid);
+    end
+  end
+
+  // A core reset with no words behind it on the link. The front-end sees link_hold hold_lag
+  // cycles late, so it waits to see it high before it waits for the fall.
+  task automatic core_reset_alone();
+    int held;
+    held = hold_cycles;
+    send_config(SOFT_RESET, CORE_RESET);
+    core_reset_pending = 1;
+    fork
+      check_soft_reset_length(CORE_RESET);
+      check_core_reset_window();
+    join_none
+    wait_hold_pulse(held, 2000.0, "after a core reset");
+    while (!hold_seen())
+      link_idle(1);
+    wait_hold_low(4000.0, "after a core reset");
+    frame_check.reset_done();
+    core_reset_pending = 0;
+    reset_edge_time = $realtime;
+  endtask
+
+  // The link and core clocks drift against each other, so a write a fixed number of link cycles
+  // after a word leaves meets either phase of out_clk by chance. This waits instead for a link
+  // cycle whose word the chip takes at an edge in the given slice of the out_clk period. The next
+  // word leaves after the coming link edge and is taken at the one after that.
+  realtime last_link_rise = 0;
+
+  always @(posedge link_clk)
+    last_link_rise = $realtime;
+
+  task automatic link_idle_to_slice(int slice, int slices);
+    real period;
+    real offset;
+    for (int cycle = 0; cycle < 200; cycle++) begin
+      link_idle(1);
+      period = last_out_rise - previous_out_rise;
+      offset = last_link_rise + 20.0 - last_out_rise;
+      offset = offset - period * $floor(offset / period);
+      if (offset >= slice * period / slices && offset < (slice + 1) * period / slices)
+        return;
+    end
+    fail($sformatf("no link edge in slice %0d of %0d of the out_clk period", slice, slices));
+  endtask
+
+  // Long frames cut by core resets written a quarter of the out_clk period later each time, so
+  // that the resets meet both phases of out_clk. At 150 MHz the link edges fall at only four
+  // points of the out_clk period, one in each quarter. The output phase is checked without the
+  // core reset exemption.
+  localparam int PHASE_RESETS = 14;
+  localparam int PHASE_SLICES = 4;
+  localparam int PHASE_RESETS_EACH = 3;
+
+  task automatic run_core_reset_phase();
+    realtime start;
+    watchdog_us = 600.0;
+    bring_up();
+    send_config(THRESHOLD, 500);
+    send_config(FRAME_PAGES, 1);
+    send_config(OUTPUT_OPTIONS, LONG_FORM);
+    strict_output_phase = 1;
+    for (int step = 0; step < PHASE_RESETS; step++) begin
+      fill_page(500, 300);
+      send_page(1);
+      start = $realtime;
+      while (frame_check.got_words.size() < 20 && $realtime - start < 50000.0)
+        link_idle(1);
+      link_idle_to_slice(step % PHASE_SLICES, PHASE_SLICES);
+      valid_at_write = out_valid === 1'b1;
+      phase_reset_armed = link_hold === 1'b0;
+      if (!phase_reset_armed)
+        resets_unmeasured++;
+      core_reset_alone();
+      if (phase_reset_armed) begin
+        phase_reset_armed = 0;
+        resets_unmeasured++;
+      end
+    end
+
+    fill_page(500, 300);
+    send_page(1);
+    wait_drained(100.0);
+    $display("run %s: %0d core resets, %0d at the rising and %0d at the falling phase of out_clk", test_name,
+             PHASE_RESETS, resets_at_rise, resets_at_fall);
+    $display("run %s: %0d core resets unmeasured, %0d with out_valid low", test_name, resets_unmeasured,
+             resets_without_word);
+    if (resets_at_rise < PHASE_RESETS_EACH || resets_at_fall < PHASE_RESETS_EACH)
+      fail($sformatf("core resets met the rising phase of out_clk %0d times and the falling phase %0d times",
+                     resets_at_rise, resets_at_fall));
+    if (resets_unmeasured != 0)
+      fail($sformatf("%0d core resets not seen at link_hold", resets_unmeasured));
+    if (resets_without_word != 0)
+      fail($sformatf("%0d core resets with out_valid low at the write or at the reset", resets_without_word));
+    if (frame_check.truncated_frames != PHASE_RESETS)
+      fail($sformatf("%0d frames cut off by %0d core resets", frame_check.truncated_frames, PHASE_RESETS));
+    finish_run();
+  endtask
+
   task automatic run_chip_reset();
     watchdog_us = 300.0;
     bring_up();
@@ -1839,6 +2047,221 @@
     finish_run();
   endtask
 
+  // macro and gate clocks between frames
+  // The clock watches bound into each macro and each clock gate report at the end of every window,
+  // so a run that checks the window fails if a watch is missing from the bench. The divider's gate
+  // stays open whenever the core clock runs, so it must pass edges in the window instead.
+  localparam int MACROS = 12;
+  bit between_frames = 0;
+  int idle_reports = 0;
+  int idle_func_edges = 0;
+  int gate_reports = 0;
+  int divider_reports = 0;
+  int gate_func_edges = 0;
+
+  function automatic void idle_watch_report(string macro_name, int idle_edges, int func_edges);
+    idle_reports++;
+    idle_func_edges += func_edges;
+    if (idle_edges != 0)
+      fail($sformatf("%s: %0d clock edges between frames", macro_name, idle_edges));
+  endfunction
+
+  function automatic void gate_idle_report(string gate_name, bit divider, int idle_edges, int func_edges);
+    if (divider) begin
+      divider_reports++;
+      if (idle_edges == 0)
+        fail($sformatf("%s: no clock edge between frames", gate_name));
+    end else begin
+      gate_reports++;
+      gate_func_edges += func_edges;
+      if (idle_edges != 0)
+        fail($sformatf("%s: %0d clock edges between frames", gate_name, idle_edges));
+    end
+  endfunction
+
+  task automatic check_idle_clocks(string step);
+    int reports;
+    int func_edges;
+    int gates;
+    int dividers;
+    int gate_edges;
+    wait_drained(100.0);
+    link_idle(20);
+    reports = idle_reports;
+    func_edges = idle_func_edges;
+    gates = gate_reports;
+    dividers = divider_reports;
+    gate_edges = gate_func_edges;
+    between_frames = 1;
+    link_idle(1000);
+    between_frames = 0;
+    #(0.1);
+    $display("run %s: %s: %0d macros watched between frames, %0d func clock edges before", test_name, step,
+             idle_reports - reports, idle_func_edges - func_edges);
+    $display("run %s: %s: %0d clock gates watched between frames and %0d divider gate, %0d func clock edges before",
+             test_name, step, gate_reports - gates, divider_reports - dividers, gate_func_edges - gate_edges);
+    if (idle_reports - reports != MACROS)
+      fail($sformatf("%s: %0d of %0d macros reported between frames", step, idle_reports - reports, MACROS));
+    else if (idle_func_edges - func_edges == 0)
+      fail($sformatf("%s: no macro had a clock edge in func mode", step));
+    if (gate_reports - gates != GATES - 1 || divider_reports - dividers != 1)
+      fail($sformatf("%s: %0d of %0d clock gates reported between frames, %0d of them the divider's", step,
+                     gate_reports - gates + divider_reports - dividers, GATES, divider_reports - dividers));
+    else if (gate_func_edges - gate_edges == 0)
+      fail($sformatf("%s: no clock gate but the divider's passed an edge in func mode", step));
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
+    check_idle_clocks("after two frames");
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
+    check_idle_clocks("after the last frame");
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
+    check_idle_clocks("after a frame of 65 pages");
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
+    check_idle_clocks("after two pages of zeros");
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
+    check_idle_clocks("after capture");
+    finish_run();
+  endtask
+
   initial begin : main
     wait (settings_done);
     $display("run %s seed %0d core period %0.3f ns scan width %0d", test_name, seed, core_period,
@@ -1853,6 +2276,7 @@
       "link_reset": run_link_reset();
       "overrun": run_overrun();
       "core_reset": run_core_reset();
+      "core_reset_phase": run_core_reset_phase();
       "chip_reset": run_chip_reset();
       "reset_sweep": run_reset_sweep();
       "test_mode": run_test_mode();
@@ -1865,6 +2289,9 @@
       "restart_cont": run_restart_cont();
       "restart_burst": run_restart_burst();
       "restart_overrun": run_restart_overrun();
+      "config_alias": run_config_alias();
+      "frame_end": run_frame_end();
+      "capture_pages": run_capture_pages();
       default: begin
         fail($sformatf("unknown run %s", test_name));
         $display("BENCH FAIL unknown run");
