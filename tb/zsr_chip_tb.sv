`timescale 1ns/1ps

// Self-checking top-level bench of zsr_chip
module zsr_chip_tb;
  import zsr_model_pkg::*;

  localparam logic [3:0] THRESHOLD = 4'd0;
  localparam logic [3:0] FRAME_PAGES = 4'd1;
  localparam logic [3:0] OUTPUT_OPTIONS = 4'd2;
  localparam logic [3:0] SOFT_RESET = 4'd3;
  localparam logic [15:0] SEND_EMPTY = 16'h0001;
  localparam logic [15:0] LONG_FORM = 16'h0002;
  localparam logic [15:0] LINK_RESET = 16'h0001;
  localparam logic [15:0] CORE_RESET = 16'h0002;

  // pins
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic link_clk = 1'b0;
  logic link_frame = 1'b0;
  logic [23:0] link_data = 24'h000000;
  logic host_ready = 1'b1;
  wire link_hold;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;

  zsr_chip dut (
    .core_clk(core_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .link_clk(link_clk),
    .link_frame(link_frame),
    .link_data(link_data),
    .link_hold(link_hold),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .host_ready(host_ready)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.299;
  real watchdog_us = 400.0;
  bit settings_done = 0;

  zsr_model model;
  zsr_frame_checker frame_check;

  // random numbers
  int unsigned prng_state = 32'h2545F491;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return (rand32() % 1000) < per_mille;
  endfunction

  function automatic real rand_real(real low, real high);
    return low + (high - low) * (rand32() % 10000) / 10000.0;
  endfunction

  function automatic void fail(string message);
    frame_check.fail(message);
  endfunction

  initial begin : settings
    int value;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    void'($value$plusargs("period_ns=%f", core_period));
    prng_state = prng_state ^ (32'h9E3779B9 * (seed + 1));
    for (int i = 0; i < test_name.len(); i++)
      prng_state = prng_state * 33 + test_name[i];
    if (prng_state == 0)
      prng_state = 1;
    model = new();
    frame_check = new(model, zsr_pkg::SCAN_WIDTH);
    settings_done = 1;
  end

  // Pull rst_n low before the first clock edge rather than holding it low from time zero,
  // because a two-state simulator resets a flop only on the falling edge.
  initial begin : power_on_reset
    #(1.0);
    rst_n = 1'b0;
  end

  // clocks
  // func_clocks_on stops core_clk and link_clk low, so that test_clk is the only clock in the
  // test modes
  bit func_clocks_on = 1;

  initial begin : core_clock
    wait (settings_done);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (func_clocks_on)
        core_clk = 1'b1;
    end
  end

  // The link clock starts at an odd offset and has a few picoseconds of jitter, so its phase
  // against the core clock keeps moving.
  initial begin : link_clock
    real half;
    wait (settings_done);
    #(2.713);
    forever begin
      half = 5.0 + rand_real(-0.012, 0.012);
      #(half);
      if (func_clocks_on)
        link_clk = 1'b1;
      #(half);
      link_clk = 1'b0;
    end
  end

  bit test_clock_on = 0;

  initial begin : test_clock
    forever begin
      wait (test_clock_on);
      #(5.0);
      test_clk = ~test_clk;
    end
  end

  // link front-end
  // In the test modes the receiver runs on test_clk, and so does the front-end
  wire lane_clk = test_mode ? test_clk : link_clk;
  int lane_skew[24];
  logic [24:0] lane_history[4];
  logic [24:0] offer;
  bit offer_valid = 0;
  bit link_driver_on = 1;
  bit idle_noise = 0;
  bit frame_noise = 0;
  logic hold_history[16];
  int hold_lag = 2;
  int link_cycles = 0;
  int hold_cycles = 0;

  initial begin : board_skew
    wait (settings_done);
    for (int lane = 0; lane < 24; lane++)
      lane_skew[lane] = rand_range(0, 3);
    for (int i = 0; i < 4; i++)
      lane_history[i] = 25'h0;
    for (int i = 0; i < 16; i++)
      hold_history[i] = 1'b1;
  end

  always @(posedge lane_clk) begin : link_driver
    logic [24:0] cycle;
    logic [23:0] lanes;
    for (int i = 15; i > 0; i--)
      hold_history[i] = hold_history[i - 1];
    hold_history[0] = link_hold;
    if (link_hold === 1'b1)
      hold_cycles++;
    #(rand_real(1.0, 4.0));
    if (link_driver_on) begin
      if (offer_valid) begin
        cycle = offer;
        offer_valid = 0;
      end else if (idle_noise) begin
        cycle = {1'b0, rand32() & 32'hFFFFFF};
      end else begin
        cycle = 25'h0;
      end
      for (int i = 3; i > 0; i--)
        lane_history[i] = lane_history[i - 1];
      lane_history[0] = cycle;
      for (int lane = 0; lane < 24; lane++)
        lanes[lane] = lane_history[lane_skew[lane]][lane];
      link_frame = cycle[24];
      link_data = lanes;
      link_cycles++;
    end
  end

  // The front-end sees link_hold hold_lag link cycles late; X counts as high.
  function automatic bit hold_seen();
    return hold_history[hold_lag - 1] !== 1'b0;
  endfunction

  task automatic link_cycle(bit frame, logic [23:0] word);
    offer = {frame, word};
    offer_valid = 1;
    wait (!offer_valid);
  endtask

  task automatic link_idle(int cycles);
    repeat (cycles)
      link_cycle(1'b0, idle_noise ? rand32() & 32'hFFFFFF : 24'h0);
  endtask

  task automatic train();
    repeat (rand_range(4, 6))
      link_cycle(1'b0, 24'h0);
    link_cycle(1'b1, 24'hFFFFFF);
    repeat (4)
      link_cycle(1'b0, 24'h0);
    model.train();
  endtask

  // A marker after which one lane shows no one or two ones in the receiver's window. The
  // second one goes before or after the marker so that the lane's skew keeps it inside.
  task automatic train_badly(int lane);
    bit missing;
    missing = rand_range(0, 1);
    repeat (3)
      link_cycle(1'b0, 24'h0);
    link_cycle(1'b0, (!missing && lane_skew[lane] == 3) ? 24'h1 << lane : 24'h0);
    link_cycle(1'b1, missing ? ~(24'h1 << lane) : 24'hFFFFFF);
    link_cycle(1'b0, (!missing && lane_skew[lane] < 3) ? 24'h1 << lane : 24'h0);
    repeat (4)
      link_cycle(1'b0, 24'h0);
  endtask

  task automatic send_config(logic [3:0] target, logic [15:0] value);
    link_cycle(1'b1, {4'd3, target, value});
    model.config_write(target, value);
  endtask

  // Headers of types that carry nothing, including a marker while trained
  task automatic send_stray_header();
    logic [3:0] kind;
    logic [23:0] word;
    kind = 4'(rand_range(4, 16));
    if (rand_range(0, 3) == 0)
      kind = 4'd0;
    word = (rand32() & 32'hFFFFFF) | 24'h00003F;
    word[23:20] = kind;
    if (kind == 4'd15)
      word = 24'hFFFFFF;
    link_cycle(1'b1, word);
  endtask

  // Ignored types that differ from a real one in a single bit, with the payload that type would
  // carry and busy lanes after them. None of them may change a register, start a frame or
  // add a word.
  task automatic send_alias_headers();
    logic [3:0] config_aliases[3] = '{4'hB, 4'h7, 4'hF};
    logic [3:0] burst_aliases[6] = '{4'h9, 4'hA, 4'h5, 4'h6, 4'hD, 4'hE};
    foreach (config_aliases[i]) begin
      link_cycle(1'b1, {config_aliases[i], THRESHOLD, 16'h0FFF});
      link_cycle(1'b1, {config_aliases[i], FRAME_PAGES, 16'h0002});
      link_cycle(1'b1, {config_aliases[i], OUTPUT_OPTIONS, 16'h0002});
      link_cycle(1'b1, {config_aliases[i], SOFT_RESET, CORE_RESET});
    end
    foreach (burst_aliases[i]) begin
      link_cycle(1'b1, {burst_aliases[i], 4'd0, 10'd0, 6'd7});
      repeat (8)
        link_cycle(1'b0, rand32() & 32'hFFFFFF);
    end
  endtask

  // page contents
  logic [11:0] counters[4096];
  logic [23:0] page_words[$];
  int burst_max = 64;
  bit burst_random = 0;
  int gap_max = 0;
  int stray_per_mille = 0;
  bit abort_traffic = 0;

  function automatic logic [11:0] hit_value(int threshold);
    if (threshold >= 4095)
      return 12'hFFF;
    if (chance(60))
      return 12'(threshold + 1);
    return 12'(rand_range(threshold + 1, 4095));
  endfunction

  // Background counts are low, with the threshold value itself now and then
  function automatic logic [11:0] quiet_value(int threshold);
    if (chance(30))
      return 12'(threshold);
    if (chance(900))
      return 12'(rand_range(0, threshold / 4));
    return 12'(rand_range(0, threshold));
  endfunction

  function automatic void fill_page(int threshold, int hit_per_mille);
    for (int address = 0; address < 4096; address++)
      counters[address] = chance(hit_per_mille) ? hit_value(threshold) : quiet_value(threshold);
  endfunction

  function automatic void fill_group(int group, int hits, int threshold);
    int placed;
    int k;
    for (k = 0; k < 16; k++)
      counters[group * 16 + k] = quiet_value(threshold);
    placed = 0;
    while (placed < hits) begin
      k = rand_range(0, 15);
      if (counters[group * 16 + k] <= threshold) begin
        counters[group * 16 + k] = hit_value(threshold);
        placed++;
      end
    end
  endfunction

  function automatic void pack_page();
    page_words.delete();
    for (int i = 0; i < 2048; i++)
      page_words.push_back({counters[2 * i + 1], counters[2 * i]});
  endfunction

  function automatic int count_hits(int threshold);
    int hits = 0;
    for (int address = 0; address < 4096; address++)
      if (counters[address] > threshold)
        hits++;
    return hits;
  endfunction

  task automatic send_burst(bit start, int first, int length);
    link_cycle(1'b1, {start ? 4'd1 : 4'd2, 4'd0, 10'd0, 6'(length - 1)});
    if (start)
      model.frame_start();
    for (int i = first; i < first + length && !abort_traffic; i++) begin
      link_cycle(frame_noise && chance(100), page_words[i]);
      model.data_word(page_words[i]);
    end
  endtask

  // Sends page words in bursts and keeps to link_hold. With stop_at_hold it returns at the
  // first burst start that link_hold forbids; with ignore_hold it overruns on purpose.
  task automatic send_words(input int first, input int count, input bit start, output int next,
                            input bit stop_at_hold = 0, input bit ignore_hold = 0);
    int index;
    int length;
    bit pending_start;
    index = first;
    pending_start = start;
    while (index < first + count && !abort_traffic) begin
      if (gap_max > 0)
        link_idle(rand_range(0, gap_max));
      if (stray_per_mille > 0 && chance(stray_per_mille))
        send_stray_header();
      if (stop_at_hold && hold_seen())
        break;
      while (!ignore_hold && hold_seen() && !abort_traffic)
        link_idle(1);
      if (abort_traffic)
        break;
      length = burst_random ? rand_range(1, burst_max) : burst_max;
      if (length > first + count - index)
        length = first + count - index;
      send_burst(pending_start, index, length);
      pending_start = 0;
      index += length;
    end
    next = index;
  endtask

  task automatic send_page(bit start);
    int next;
    pack_page();
    send_words(0, 2048, start, next);
  endtask

  task automatic send_part(int first, int count, bit start);
    int next;
    send_words(first, count, start, next);
  endtask

  // host side
  logic held_valid;
  logic [15:0] held_data;
  realtime last_out_rise = 0;
  realtime test_mode_left = -1.0;
  realtime previous_out_rise = 0;
  bit monitor_on = 0;
  bit reset_mute = 0;
  bit core_reset_pending = 0;
  bit checks_on = 0;
  realtime reset_edge_time = 0;
  bit ready_fall_armed = 0;
  int words_after_fall = 0;
  bit resume_armed = 0;
  int resume_edges = 0;
  bit stall_process_on = 0;
  int stalls = 0;
  int most_words_after_fall = 0;
  int most_resume_edges = 0;

  always @(negedge out_clk) begin
    held_valid = out_valid;
    held_data = out_data;
  end

  always @(posedge out_clk) begin : host_sample
    previous_out_rise = last_out_rise;
    last_out_rise = $realtime;
    if (monitor_on && reset_mute) begin
      if (out_valid === 1'b1)
        fail("out_valid high during or right after rst_n");
    end else if (monitor_on) begin
      if (held_valid === 1'b1) begin
        if ($isunknown(held_data))
          fail($sformatf("out_data %h has unknown bits", held_data));
        frame_check.push_word(held_data);
        if (ready_fall_armed) begin
          words_after_fall++;
          if (words_after_fall > most_words_after_fall)
            most_words_after_fall = words_after_fall;
          if (words_after_fall > 4)
            fail($sformatf("word %0d sent after host_ready fell", words_after_fall));
        end
      end else if (held_valid !== 1'b0 && checks_on) begin
        fail("out_valid is unknown");
      end
      if (resume_armed) begin
        resume_edges++;
        if (held_valid === 1'b1) begin
          resume_armed = 0;
          if (resume_edges > most_resume_edges)
            most_resume_edges = resume_edges;
        end else if (resume_edges >= 8 && !core_reset_pending) begin
          fail("sending did not resume within 8 out_clk cycles of host_ready rising");
        end
        if (resume_edges >= 8)
          resume_armed = 0;
      end
    end
  end

  // host_ready changes away from the output clock edges, at a random point of the core cycle
  task automatic set_host_ready(bit value);
    @(posedge out_clk);
    #(core_period * rand_real(0.07, 0.93));
    host_ready = value;
    if (!value) begin
      ready_fall_armed = 1;
      words_after_fall = 0;
      resume_armed = 0;
      stalls++;
    end else begin
      ready_fall_armed = 0;
      resume_armed = frame_check.in_frame() && !core_reset_pending && !reset_mute;
      resume_edges = 0;
    end
  endtask

  initial begin : random_stalls
    forever begin
      wait (stall_process_on);
      #(rand_real(200.0, 2500.0));
      if (stall_process_on) begin
        set_host_ready(1'b0);
        if (chance(200))
          #(rand_real(1.0, 30.0));
        else
          #(rand_real(100.0, 2500.0));
        set_host_ready(1'b1);
      end
    end
  end

  // The pins show the scan outputs in test modes, so leaving a test mode may change them at once.
  always @(negedge test_mode) begin
    test_mode_left = $realtime;
  end

  // Output phase: out_valid and out_data change only just after a rising edge of out_clk.
  // Entering a reset may clear out_valid at any edge.
  always @(out_valid or out_data) begin : output_phase
    realtime changed;
    changed = $realtime;
    #0.001;
    if (checks_on && !test_mode && rst_n === 1'b1 && changed != test_mode_left) begin
      if (changed - last_out_rise > 0.25 * core_period || changed < last_out_rise) begin
        if (!((core_reset_pending || reset_mute) && out_valid === 1'b0))
          fail($sformatf("out_valid/out_data changed %0.3f ns after the rising edge of out_clk",
                         changed - last_out_rise));
      end
    end
  end

  always @(posedge out_clk) begin : out_clk_rate
    #0.001;
    if (checks_on && !test_mode && !core_reset_pending && !reset_mute &&
        previous_out_rise > reset_edge_time + 100.0) begin
      if (last_out_rise - previous_out_rise > 2.0 * core_period + 0.01 ||
          last_out_rise - previous_out_rise < 2.0 * core_period - 0.01)
        fail($sformatf("out_clk period %0.3f ns", last_out_rise - previous_out_rise));
    end
  end

  // Control outputs are never unknown after reset, and reset holds them
  always @(negedge core_clk) begin : control_outputs
    if (checks_on && !test_mode) begin
      if ($isunknown({link_hold, out_valid, out_clk}))
        fail($sformatf("control output unknown: link_hold %b out_valid %b out_clk %b", link_hold, out_valid,
                       out_clk));
      if (rst_n === 1'b0 && $realtime > reset_edge_time + 1.0) begin
        if (link_hold !== 1'b1)
          fail("link_hold low while rst_n is low");
        if (out_valid !== 1'b0)
          fail("out_valid high while rst_n is low");
      end
    end
  end

  // test modes
  // In capture the divider runs on test_clk like every register, so out_clk toggles at each
  // rising edge. In shift it toggles only on the edges that clock its scan group, which the
  // layout chooses, so the bench records the edge positions modulo four after scan_en rose.
  bit capture_toggle_check = 0;
  int shift_edges = 0;
  int shift_change_mask = 0;
  bit capture_count_on = 0;
  int capture_words = 0;

  always @(posedge test_clk) begin : out_clk_in_test_modes
    logic out_clk_was;
    bit shifting;
    bit in_reset;
    out_clk_was = out_clk;
    shifting = scan_en;
    in_reset = !rst_n;
    #(1.0);
    if (test_mode && shifting) begin
      shift_edges++;
      if (out_clk !== out_clk_was)
        shift_change_mask |= 1 << ((shift_edges - 1) % 4);
    end else begin
      shift_edges = 0;
      if (capture_toggle_check && test_mode && !in_reset && out_clk === out_clk_was)
        fail($sformatf("out_clk stayed %b at a rising edge of test_clk in capture", out_clk));
    end
  end

  always @(posedge out_clk) begin : capture_host
    if (capture_count_on && test_mode) begin
      if (held_valid === 1'b1)
        capture_words++;
      else if (held_valid !== 1'b0)
        fail("out_valid is unknown in capture");
    end
  end

  // core_clk and link_clk stop low before test_mode rises, so no root sees a stray edge
  task automatic enter_test_mode();
    monitor_on = 0;
    checks_on = 0;
    func_clocks_on = 0;
    #(2.0 * core_period + 12.0);
    test_mode = 1'b1;
    test_clock_on = 1;
  endtask

  task automatic leave_test_mode();
    @(posedge test_clk);
    test_clock_on = 0;
    @(negedge test_clk);
    #(1.0);
    test_mode = 1'b0;
    func_clocks_on = 1;
    reset_edge_time = $realtime;
  endtask

  // In the test modes rst_n resets every domain directly, without the synchronizers
  task automatic test_mode_reset();
    @(negedge test_clk);
    rst_n = 1'b0;
    model.chip_reset();
    frame_check.reset_done();
    repeat (2)
      @(negedge test_clk);
    if (link_hold !== 1'b1)
      fail("link_hold low while rst_n is low in a test mode");
    if (out_valid !== 1'b0)
      fail("out_valid high while rst_n is low in a test mode");
    rst_n = 1'b1;
    capture_words = 0;
  endtask

  // Shift for a number of edges and return the one position modulo four at which out_clk
  // changed, or -1 if it never did
  function automatic int mask_position(int mask);
    for (int r = 0; r < 4; r++)
      if (mask == (1 << r))
        return r;
    return -1;
  endfunction

  task automatic shift_out_clk(input int edges, output int position);
    @(negedge test_clk);
    scan_en = 1'b1;
    shift_change_mask = 0;
    repeat (edges)
      @(posedge test_clk);
    @(negedge test_clk);
    scan_en = 1'b0;
    position = mask_position(shift_change_mask);
    if (shift_change_mask != 0 && position < 0)
      fail($sformatf("out_clk changed in shift at edge positions %b modulo four, more than one scan group",
                     shift_change_mask[3:0]));
  endtask

  // resets
  task automatic wait_hold_low(real timeout_ns, string reason);
    realtime start;
    start = $realtime;
    while (hold_seen()) begin
      link_idle(1);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link_hold stayed high for %0.0f ns %s", timeout_ns, reason));
        break;
      end
    end
  endtask

  // link_hold was high at some link edge since the count "held" was taken
  task automatic wait_hold_pulse(int held, real timeout_ns, string reason);
    realtime start;
    start = $realtime;
    while (hold_cycles == held) begin
      link_idle(1);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("link_hold did not rise within %0.0f ns %s", timeout_ns, reason));
        break;
      end
    end
  endtask

  task automatic assert_reset(real length_ns);
    rst_n = 1'b0;
    reset_edge_time = $realtime;
    model.chip_reset();
    frame_check.reset_done();
    reset_mute = 1;
    resume_armed = 0;
    #(length_ns);
    rst_n = 1'b1;
    reset_edge_time = $realtime;
  endtask

  // Domains leave reset two to three cycles after rst_n rises: both outputs still show it
  task automatic check_reset_release();
    #(core_period);
    if (!test_mode && checks_on) begin
      if (link_hold !== 1'b1)
        fail("link_hold low one core cycle after rst_n rose");
      if (out_valid !== 1'b0)
        fail("out_valid high one core cycle after rst_n rose");
    end
  endtask

  // The front-end trains at once and sends data as soon as link_hold allows
  task automatic recover_from_reset();
    fork
      check_reset_release();
    join_none
    train();
    wait_hold_low(3000.0, "after rst_n");
    frame_check.reset_done();
    reset_mute = 0;
  endtask

  task automatic bring_up();
    wait (settings_done);
    repeat (3)
      @(posedge core_clk);
    assert_reset(200.0);
    checks_on = 1;
    monitor_on = 1;
    recover_from_reset();
  endtask

  // A soft reset sent in mid-traffic: the front-end keeps sending the page until it sees
  // link_hold, waits for link_hold to fall, and retrains after a link reset.
  task automatic soft_reset(logic [15:0] value, int resume_word, bit bad_training);
    int next;
    int count;
    bit core;
    int held;
    core = value[1];
    held = hold_cycles;
    send_config(SOFT_RESET, value);
    fork
      check_soft_reset_length(value);
    join_none
    if (core) begin
      core_reset_pending = 1;
      fork
        check_core_reset_window();
      join_none
    end
    resume_armed = 0;
    if (resume_word >= 0 && resume_word < 2048) begin
      count = 2048 - resume_word;
      if (count > 192)
        count = 192;
      send_words(resume_word, count, 0, next, 1);
    end
    wait_hold_pulse(held, 2000.0, "after a soft reset");
    wait_hold_low(4000.0, "after a soft reset");
    if (core) begin
      frame_check.reset_done();
      core_reset_pending = 0;
      reset_edge_time = $realtime;
    end
    if (value[0]) begin
      if (bad_training) begin
        train_badly(rand_range(0, 23));
        send_config(THRESHOLD, 16'h0FFF);
        pack_page();
        send_part(0, 40, 1);
      end
      train();
    end
  endtask

  // A soft reset keeps its domain in reset for 16 core cycles at least, and link_hold is high
  // all that time
  realtime hold_rise_time = 0;

  always @(posedge link_hold)
    hold_rise_time = $realtime;

  task automatic check_soft_reset_length(logic [15:0] value);
    realtime start;
    realtime length;
    start = $realtime;
    while (link_hold !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime - start > 2000.0)
        return;
    end
    wait (link_hold !== 1'b1);
    length = $realtime - hold_rise_time;
    if (length < 15.5 * core_period)
      fail($sformatf("link_hold high for only %0.3f ns (%0.1f core cycles) after SOFT_RESET %h", length,
                     length / core_period, value));
  endtask

  task automatic check_core_reset_window();
    realtime start;
    start = $realtime;
    while (link_hold !== 1'b1 && $realtime - start < 2000.0)
      @(negedge core_clk);
    repeat (2)
      @(posedge core_clk);
    while (link_hold === 1'b1) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0 && link_hold === 1'b1)
        fail("out_valid high during a core reset");
    end
  endtask

  // end of run
  task automatic wait_drained(real timeout_us);
    realtime start;
    start = $realtime;
    while (frame_check.pending() != 0 || frame_check.busy()) begin
      link_idle(1);
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("output not drained after %0.0f us: %0d pages pending", timeout_us,
                       frame_check.pending()));
        break;
      end
    end
  endtask

  task automatic finish_run();
    stall_process_on = 0;
    if (host_ready !== 1'b1)
      set_host_ready(1'b1);
    wait_drained(200.0);
    link_idle(300);
    frame_check.final_check();
    $display("run %s seed %0d: %0d frames, %0d words, %0d entries, %0d CONT, %0d empty, %0d truncated",
             test_name, seed, frame_check.frames, frame_check.words, frame_check.entries, frame_check.cont_frames,
             frame_check.empty_frames, frame_check.truncated_frames);
    $display("run %s: %0d link pages, %0d host stalls, at most %0d words after a fall, resumed within %0d edges",
             test_name, model.link_pages, stalls, most_words_after_fall, most_resume_edges);
    $display("run %s: %0d link cycles with link_hold high", test_name, hold_cycles);
    if (frame_check.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", frame_check.errors);
    $finish;
  endtask

  initial begin : watchdog
    wait (settings_done);
    while ($realtime < watchdog_us * 1000.0)
      #(1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // A page of data bursts after a reset and before any frame start: every word is dropped,
  // trained receiver or not
  task automatic send_data_without_start();
    int dropped;
    dropped = model.dropped_words;
    fill_page(model.threshold, 40);
    pack_page();
    send_part(0, 2048, 0);
    if (model.dropped_words - dropped != 2048)
      fail($sformatf("the model kept %0d words sent without a frame start", 2048 - model.dropped_words + dropped));
  endtask

  // runs
  task automatic run_workload();
    watchdog_us = 400.0;
    bring_up();
    send_config(THRESHOLD, 300);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, 0);
    for (int frame = 0; frame < 3; frame++) begin
      for (int page = 0; page < 2; page++) begin
        fill_page(300, rand_range(20, 40));
        // Bragg spots: a few groups with more than half their counters hit
        if (frame == 2 && page == 1)
          for (int spot = 0; spot < 5; spot++)
            fill_group(rand_range(0, 255), rand_range(9, 14), 300);
        send_page(page == 0);
      end
    end
    wait_drained(100.0);
    $display("FIGURE page_cycles %0d", frame_check.sparse_cycles_most);
    $display("FIGURE dense_page_cycles %0d", frame_check.dense_cycles_most);
    $display("FIGURE scan_width %0d", zsr_pkg::SCAN_WIDTH);
    if (frame_check.sparse_cycles_most * zsr_pkg::SCAN_WIDTH != 4096)
      fail($sformatf("sparse pages took %0d cycles", frame_check.sparse_cycles_most));
    finish_run();
  endtask

  task automatic run_idle();
    realtime idle_start;
    watchdog_us = 250.0;
    bring_up();
    send_config(THRESHOLD, 300);
    send_config(OUTPUT_OPTIONS, 0);
    fill_page(300, 30);
    send_page(1);
    wait_drained(50.0);
    link_idle(20);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    link_idle(4000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    fill_page(300, 30);
    send_page(1);
    finish_run();
  endtask

  // Split groups, hits in the last word, and a page of more than 2,048 hits behind a long
  // host stall. The front-end then overruns on purpose once link_hold has been respected.
  task automatic run_dense();
    int next;
    watchdog_us = 500.0;
    bring_up();
    send_config(THRESHOLD, 1000);
    send_config(FRAME_PAGES, 4);
    send_config(OUTPUT_OPTIONS, SEND_EMPTY);
    set_host_ready(1'b0);

    fill_page(1000, 20);
    for (int spot = 0; spot < 24; spot++)
      fill_group(rand_range(0, 253), rand_range(9, 16), 1000);
    fill_group(254, 9, 1000);
    fill_group(255, 16, 1000);
    send_page(1);

    fill_page(1000, 560);
    while (count_hits(1000) <= 2200)
      counters[rand_range(0, 4095)] = hit_value(1000);
    send_page(0);

    fill_page(1000, 25);
    counters[4093] = hit_value(1000);
    counters[4095] = hit_value(1000);
    pack_page();
    send_words(0, 2048, 0, next, 1);
    if (next >= 2048)
      fail("link_hold never rose with the host stalled");
    if (2048 - next > 128)
      fail($sformatf("link_hold rose with %0d words of room left", 2048 - next));
    for (int cycle = 0; cycle < 400; cycle++) begin
      link_idle(1);
      if (!hold_seen()) begin
        fail("link_hold fell while the host was stalled");
        break;
      end
    end

    send_words(next, 2048 - next, 0, next, 0, 1);
    for (int i = 0; i < 40; i++)
      page_words[i] = {12'(rand_range(0, 4095)), 12'(rand_range(0, 4095))};
    link_cycle(1'b1, {4'd2, 4'd0, 10'd0, 6'd39});
    for (int i = 0; i < 40; i++) begin
      link_cycle(1'b0, page_words[i]);
      model.lost_word();
    end
    frame_check.arm_overrun();
    link_idle(200);
    set_host_ready(1'b1);
    wait_hold_low(200000.0, "after the host stall");

    // about 2,000 hits in the first half and none after
    send_config(FRAME_PAGES, 3);
    send_config(OUTPUT_OPTIONS, 0);
    fill_page(1000, 0);
    for (int address = 0; address < 2048; address++)
      if (chance(975))
        counters[address] = hit_value(1000);
    send_page(1);

    // 2,040 hits in words 0 to 127 and none after. A read needs room for 16 entries per read
    // in flight plus 16, so word 127 is read with 24 entries of room and the 8 left after it
    // stop the page. The CONT frame then holds every hit, and the frame after it is empty
    // and sent without SEND_EMPTY.
    fill_page(1000, 0);
    for (int address = 0; address < 128 * 16; address++)
      if (address / 16 != 126 || address % 16 < 8)
        counters[address] = hit_value(1000);
    model.cont_split_next = 1;
    send_page(0);
    fill_page(1000, 30);
    counters[4094] = hit_value(1000);
    send_page(0);

    // about 70 split groups in pages of both parities, so scan cycles near 400 in each
    // output page
    send_config(FRAME_PAGES, 2);
    for (int page = 0; page < 2; page++) begin
      fill_page(1000, 20);
      for (int spot = 0; spot < 70; spot++)
        fill_group(3 * spot + rand_range(0, 2), rand_range(9, 13), 1000);
      send_page(page == 0);
    end
    finish_run();
  endtask

  task automatic run_backpressure();
    int held;
    watchdog_us = 500.0;
    hold_lag = 8;
    bring_up();
    held = hold_cycles;
    send_config(THRESHOLD, 500);
    send_config(FRAME_PAGES, 5);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    stall_process_on = 1;
    for (int page = 0; page < 5; page++) begin
      fill_page(500, 280);
      send_page(page == 0);
    end
    if (hold_cycles == held)
      fail("link_hold never rose under backpressure");
    finish_run();
  endtask

  // The host stalls before the first word, so four pages fill both output pages and both
  // input pages. A front-end that ignores link_hold then sends a fifth page, which finds no
  // free input page and is dropped whole. The sixth page keeps its index and the frames
  // report OVERRUN once.
  task automatic run_overrun();
    int next;
    watchdog_us = 400.0;
    bring_up();
    send_config(THRESHOLD, 600);
    send_config(FRAME_PAGES, 6);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    set_host_ready(1'b0);
    for (int page = 0; page < 4; page++) begin
      fill_page(600, rand_range(20, 40));
      pack_page();
      send_words(0, 2048, page == 0, next, 0, 1);
    end
    link_idle(400);
    if (!hold_seen())
      fail("link_hold low with both input pages full and the host stalled");
    if (frame_check.words != 0)
      fail($sformatf("%0d words sent while host_ready was low from the start", frame_check.words));

    fill_page(600, 30);
    pack_page();
    for (int first = 0; first < 2048; first += 64) begin
      link_cycle(1'b1, {4'd2, 4'd0, 10'd0, 6'd63});
      for (int i = first; i < first + 64; i++)
        link_cycle(1'b0, page_words[i]);
    end
    model.lost_page();
    frame_check.arm_overrun();
    link_idle(200);
    set_host_ready(1'b1);
    wait_hold_low(200000.0, "after the host stall");

    fill_page(600, 30);
    send_page(0);
    wait_drained(100.0);

    send_config(FRAME_PAGES, 1);
    fill_page(600, 30);
    send_page(1);
    finish_run();
  endtask

  // Settings follow link order: changes in mid-page apply from the next page opened, and a
  // packet right after a page's last counter reaches the next page while it waits behind the
  // host stall.
  task automatic run_config();
    watchdog_us = 500.0;
    bring_up();
    send_config(THRESHOLD, 100);
    send_config(FRAME_PAGES, 1);
    send_config(OUTPUT_OPTIONS, 0);
    set_host_ready(1'b0);

    fill_page(100, 40);
    pack_page();
    send_part(0, 600, 1);
    send_config(THRESHOLD, 16'hF7D0);
    send_config(OUTPUT_OPTIONS, SEND_EMPTY | LONG_FORM | 16'hFFFC);
    send_config(FRAME_PAGES, 16'hFF03);
    send_config(4'd4, 16'h0000);
    send_config(4'd9, 16'h1234);
    send_config(4'd15, 16'hFFFF);
    send_config(SOFT_RESET, 16'h0000);
    send_config(SOFT_RESET, 16'hFFFC);
    send_alias_headers();
    send_part(600, 1448, 0);

    fill_page(2000, 30);
    pack_page();
    send_part(0, 1000, 1);
    send_config(OUTPUT_OPTIONS, SEND_EMPTY);
    send_part(1000, 1048, 0);
    send_config(THRESHOLD, 50);

    for (int address = 0; address < 4096; address++)
      counters[address] = 12'(rand_range(0, 50));
    pack_page();
    send_part(0, 1024, 0);
    send_config(OUTPUT_OPTIONS, 0);
    send_part(1024, 1024, 0);

    for (int address = 0; address < 4096; address++)
      counters[address] = 12'(rand_range(0, 50));
    pack_page();
    send_part(0, 1024, 0);
    set_host_ready(1'b1);
    send_part(1024, 1024, 0);

    send_config(THRESHOLD, 3000);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    send_config(FRAME_PAGES, 1);
    send_alias_headers();
    fill_page(3000, 20);
    send_page(1);

    // FRAME_PAGES 0 means 256, so this page is not the last
    send_config(FRAME_PAGES, 0);
    send_config(THRESHOLD, 4095);
    fill_page(4000, 20);
    send_page(1);
    send_config(THRESHOLD, 0);
    send_config(OUTPUT_OPTIONS, 0);
    for (int address = 0; address < 4096; address++)
      counters[address] = chance(20) ? 12'(rand_range(1, 4095)) : 12'd0;
    send_page(0);
    finish_run();
  endtask

  // Random bursts with gaps, stray headers, markers while trained, link_frame high on data
  // words, data after a frame's last page and an early frame start.
  task automatic run_link_protocol();
    int next;
    watchdog_us = 600.0;
    bring_up();
    burst_random = 1;
    gap_max = 3;
    stray_per_mille = 40;
    frame_noise = 1;
    idle_noise = 1;
    send_config(THRESHOLD, 200);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, SEND_EMPTY);
    set_host_ready(1'b0);

    fill_page(200, 30);
    send_page(1);
    fill_page(200, 30);
    send_page(0);

    pack_page();
    send_part(0, 150, 0);
    if (model.dropped_words < 150)
      fail("the bench dropped no words after the frame's last page");
    train();

    fill_page(200, 30);
    pack_page();
    send_part(0, 900, 1);

    // early frame starts of one word each, enough to wrap the frame number
    for (int frame = 0; frame < 260; frame++)
      send_part(rand_range(0, 2047), 1, 1);

    fill_page(200, 30);
    send_page(1);
    fill_page(200, 30);
    pack_page();
    send_words(0, 2048, 0, next, 1);
    if (next >= 2048)
      fail("link_hold never rose with the host stalled");
    if (2048 - next > 128)
      fail($sformatf("link_hold rose with %0d words of room left", 2048 - next));
    link_idle(300);
    set_host_ready(1'b1);
    send_part(next, 2048 - next, 0);
    finish_run();
  endtask

  task automatic run_link_reset();
    int next;
    watchdog_us = 300.0;
    bring_up();
    send_config(THRESHOLD, 400);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    fill_page(400, 40);
    send_page(1);
    fill_page(400, 40);
    pack_page();
    send_part(0, 700, 0);
    soft_reset(LINK_RESET, 700, 1);

    send_config(THRESHOLD, 150);
    send_config(FRAME_PAGES, 1);
    send_config(OUTPUT_OPTIONS, SEND_EMPTY);
    send_data_without_start();
    fill_page(150, 30);
    send_page(1);
    finish_run();
  endtask

  task automatic run_core_reset();
    watchdog_us = 300.0;
    bring_up();
    send_config(THRESHOLD, 400);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    fill_page(400, 100);
    send_page(1);
    fill_page(400, 40);
    pack_page();
    send_part(0, 300, 0);
    if (!frame_check.in_frame())
      fail("the first frame was not being sent at the core reset");
    soft_reset(CORE_RESET, 300, 0);

    send_config(FRAME_PAGES, 1);
    send_config(OUTPUT_OPTIONS, 0);
    fill_page(400, 30);
    send_page(1);
    wait_drained(50.0);
    if (frame_check.truncated_frames == 0)
      fail("the core reset cut no frame off");
    finish_run();
  endtask

  task automatic run_chip_reset();
    watchdog_us = 300.0;
    bring_up();
    send_config(THRESHOLD, 300);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    fill_page(300, 60);
    send_page(1);
    fill_page(300, 30);
    pack_page();
    fork
      send_part(0, 2048, 0);
      begin
        repeat (600)
          @(posedge link_clk);
        #(rand_real(0.0, 10.0));
        abort_traffic = 1;
        assert_reset(100.0);
      end
    join
    abort_traffic = 0;
    recover_from_reset();
    send_data_without_start();

    // bank reset values: threshold 0, one page a frame, SEND_EMPTY, short form
    for (int address = 0; address < 4096; address++)
      counters[address] = chance(30) ? 12'(rand_range(1, 4095)) : 12'd0;
    send_page(1);
    finish_run();
  endtask

  // Each reset at its minimum length, alone and together, stepped across the link and core
  // phases and the FIFO pointer positions, and each followed by an exact frame
  task automatic run_reset_sweep();
    int kind;
    int offset;
    int chip_resets;
    int kinds[7] = '{0, 1, 2, 0, 3, 4, 5};
    watchdog_us = 900.0;
    bring_up();
    chip_resets = 0;
    for (int step = 0; step < 21; step++) begin
      send_config(THRESHOLD, 16'(rand_range(200, 600)));
      send_config(FRAME_PAGES, 1);
      send_config(OUTPUT_OPTIONS, 16'(rand_range(0, 3)));
      fill_page(400, 30);
      send_page(1);
      wait_drained(50.0);
      pack_page();
      offset = 24 + 37 * step;
      send_part(0, offset, 1);
      link_idle(step % 4);
      kind = kinds[step % 7];
      case (kind)
        0: begin
          fork
            send_part(offset, 2048 - offset, 0);
            begin
              repeat (3 + step % 5)
                @(posedge link_clk);
              #(2.9 * (chip_resets % 8));
              abort_traffic = 1;
              assert_reset(100.0);
            end
          join
          chip_resets++;
          abort_traffic = 0;
          recover_from_reset();
        end
        1: soft_reset(LINK_RESET, offset, 0);
        2: soft_reset(CORE_RESET, offset, 0);
        3: soft_reset(LINK_RESET | CORE_RESET, offset, 0);
        4, 5: begin
          send_config(SOFT_RESET, (kind == 5) ? LINK_RESET : CORE_RESET);
          core_reset_pending = 1;
          repeat (2 + step % 9)
            @(posedge core_clk);
          #(1.3 * step);
          assert_reset(100.0);
          core_reset_pending = 0;
          recover_from_reset();
        end
        default: ;
      endcase
    end
    send_config(THRESHOLD, 250);
    send_config(FRAME_PAGES, 1);
    fill_page(250, 30);
    send_page(1);
    finish_run();
  endtask

  task automatic run_test_mode();
    zsr_page page;
    logic [15:0] frame_words[$];
    int expected_words;
    int position[2];
    realtime start;
    watchdog_us = 300.0;
    bring_up();
    send_config(THRESHOLD, 300);
    fill_page(300, 30);
    send_page(1);
    wait_drained(50.0);

    // rst_n in capture resets the register bank, and func follows with no reset of its own
    send_config(THRESHOLD, 700);
    send_config(FRAME_PAGES, 3);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    link_idle(20);
    enter_test_mode();
    capture_toggle_check = 1;
    repeat (4)
      @(posedge test_clk);
    test_mode_reset();
    repeat (6)
      @(posedge test_clk);
    leave_test_mode();
    checks_on = 1;
    monitor_on = 1;
    train();
    wait_hold_low(3000.0, "after rst_n in capture");
    for (int address = 0; address < 4096; address++)
      counters[address] = chance(30) ? 12'(rand_range(1, 4095)) : 12'd0;
    send_page(1);
    fill_page(0, 0);
    send_page(1);
    wait_drained(50.0);

    // Capture with test_clk as the only clock: training, settings and two pages on the lanes.
    // out_data shows the scan outputs, so only the number of words is checked.
    enter_test_mode();
    test_mode_reset();
    capture_count_on = 1;
    train();
    wait_hold_low(3000.0, "in capture");
    send_config(THRESHOLD, 250);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, 0);
    fill_page(250, 25);
    send_page(1);
    fill_page(250, 0);
    send_page(0);
    expected_words = 0;
    while (model.expected.size() != 0) begin
      page = model.expected.pop_front();
      page.build_frame(frame_words, 0, page.hits(), 0, 0);
      expected_words += frame_words.size();
    end
    start = $realtime;
    while (capture_words < expected_words && $realtime - start < 50000.0)
      @(posedge test_clk);
    repeat (200)
      @(posedge test_clk);
    capture_count_on = 0;
    if (capture_words != expected_words)
      fail($sformatf("%0d words left in capture, expected %0d", capture_words, expected_words));
    $display("run %s: %0d words in capture", test_name, capture_words);

    // Shift after five and after six capture edges. Group 0 takes the first edge with
    // scan_en high, so out_clk must change at the same position modulo four both times.
    test_mode_reset();
    repeat (5)
      @(posedge test_clk);
    shift_out_clk(24, position[0]);
    repeat (6)
      @(posedge test_clk);
    shift_out_clk(24, position[1]);
    $display("run %s: out_clk changed in shift at edge %0d and %0d modulo four", test_name, position[0] + 1,
             position[1] + 1);
    if (position[0] >= 0 && position[1] >= 0 && position[0] != position[1])
      fail($sformatf("out_clk shifted at edge %0d after five capture edges and at edge %0d after six",
                     position[0] + 1, position[1] + 1));

    link_driver_on = 0;
    @(negedge test_clk);
    scan_en = 1'b1;
    rst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    for (int edge_count = 0; edge_count < 96; edge_count++) begin
      @(negedge test_clk);
      link_data = rand32() & 32'hFFFFFF;
      link_frame = rand32() & 1;
      @(posedge test_clk);
      #(1.0);
      if (edge_count >= 8 && $isunknown(out_data))
        fail($sformatf("out_data %h unknown after %0d shift edges", out_data, edge_count + 1));
    end
    scan_en = 1'b0;
    repeat (8)
      @(posedge test_clk);
    leave_test_mode();
    capture_toggle_check = 0;
    link_driver_on = 1;

    assert_reset(100.0);
    checks_on = 1;
    monitor_on = 1;
    recover_from_reset();
    send_config(THRESHOLD, 350);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    fill_page(350, 30);
    send_page(1);
    finish_run();
  endtask

  // Data waits in all four pages while the chip shifts random data on every input the tester
  // drives. The bench checks that the chip works again after the reset that follows, and the
  // watch that the shift guard bench binds into each macro checks A_MEN and the contents.
  task automatic run_scan_guard();
    int next;
    watchdog_us = 300.0;
    bring_up();
    send_config(THRESHOLD, 300);
    send_config(FRAME_PAGES, 2);
    send_config(OUTPUT_OPTIONS, 0);
    set_host_ready(1'b0);

    // Two pages go to the output pages, a third fills input page 0 and the fourth fills input
    // page 1 until link_hold stops it.
    // The macros make no access in shift and keep their last read word on A_DOUT. Without scan
    // chains the scanner runs on in shift and takes that word again and again, so hits in the
    // first page's last word make the compactor write lines into output page 0 once the coder
    // has emptied it.
    for (int page = 0; page < 4; page++) begin
      fill_page(300, 8);
      if (page == 0)
        for (int address = 4080; address < 4096; address += 4)
          counters[address] = hit_value(300);
      pack_page();
      send_words(0, 2048, page % 2 == 0, next, page == 3);
    end
    link_idle(400);
    if (!hold_seen())
      fail("link_hold low with every page holding data and the host stalled");
    if (frame_check.words != 0)
      fail($sformatf("%0d words sent while host_ready was low", frame_check.words));

    // shift
    enter_test_mode();
    link_driver_on = 0;
    for (int edge_count = 0; edge_count < 2048; edge_count++) begin
      @(negedge test_clk);
      scan_en = 1'b1;
      link_data = rand32() & 32'hFFFFFF;
      link_frame = rand32() & 1;
      host_ready = rand32() & 1;
      @(posedge test_clk);
    end
    @(negedge test_clk);
    scan_en = 1'b0;
    repeat (4)
      @(posedge test_clk);
    leave_test_mode();
    link_driver_on = 1;
    set_host_ready(1'b1);

    assert_reset(100.0);
    checks_on = 1;
    monitor_on = 1;
    recover_from_reset();
    send_config(THRESHOLD, 300);
    send_config(OUTPUT_OPTIONS, LONG_FORM);
    fill_page(300, 30);
    send_page(1);
    finish_run();
  endtask

  initial begin : main
    wait (settings_done);
    $display("run %s seed %0d core period %0.3f ns scan width %0d", test_name, seed, core_period,
             zsr_pkg::SCAN_WIDTH);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "dense": run_dense();
      "backpressure": run_backpressure();
      "config": run_config();
      "link_protocol": run_link_protocol();
      "link_reset": run_link_reset();
      "overrun": run_overrun();
      "core_reset": run_core_reset();
      "chip_reset": run_chip_reset();
      "reset_sweep": run_reset_sweep();
      "test_mode": run_test_mode();
      "scan_guard": run_scan_guard();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL unknown run");
        $finish;
      end
    endcase
  end

endmodule
