// A second scanner beside the one in the harness, on the same page writer and inputs, with every
// output compared in every cycle. The second scanner is a changed copy of rtl/scanner.sv, renamed
// scanner_variant. Only the harness's own scanner releases pages, which is exact up to the first
// difference.
`timescale 1ns/1ps

module scanner_variant_tb;
  import zsr_pkg::*;

  localparam int GROUP_BITS = $clog2(PAGE_COUNTERS / SCAN_WIDTH);
  localparam int PAGE_LINK_WORDS = PAGE_COUNTERS / 2;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      fifo_read_rst_n = 1'b0;
  logic                      test_mode = 1'b0;
  logic                      test_enable = 1'b0;
  logic                      fifo_empty = 1'b1;
  logic [FIFO_WORD_BITS-1:0] fifo_word = '0;
  logic [11:0]               threshold = '0;
  logic [7:0]                frame_pages = 8'd1;
  logic                      send_empty = 1'b1;
  logic                      long_form = 1'b0;
  logic [1:0][WORD_BITS-1:0] read_data = '0;
  logic [1:0]                output_open = '0;
  logic [7:0]                output_room = '0;

  logic                      fifo_read;
  logic                      config_write;
  logic [3:0]                config_address;
  logic [15:0]               config_data;
  logic                      page_write;
  logic                      page_write_select;
  logic [7:0]                page_write_address;
  logic [WORD_BITS-1:0]      page_write_data;
  logic                      link_hold;
  logic [1:0]                page_full;
  page_record_t [1:0]        page_record;

  // design scanner outputs
  logic [1:0]                         page_release;
  logic                               read;
  logic                               read_select;
  logic [7:0]                         read_address;
  logic                               group_valid;
  logic                               group_end;
  logic                               group_cont;
  logic [GROUP_BITS-1:0]              group_address;
  logic [SCAN_WIDTH-1:0]              group_hits;
  logic [SCAN_WIDTH*COUNTER_BITS-1:0] group_counters;
  page_record_t                       group_record;
  logic [15:0]                        scan_cycles;

  // variant scanner outputs
  logic                               variant_clk;
  logic                               variant_enable;
  logic                               variant_released;
  logic [1:0]                         variant_page_release;
  logic                               variant_read;
  logic                               variant_read_select;
  logic [7:0]                         variant_read_address;
  logic                               variant_group_valid;
  logic                               variant_group_end;
  logic                               variant_group_cont;
  logic [GROUP_BITS-1:0]              variant_group_address;
  logic [SCAN_WIDTH-1:0]              variant_group_hits;
  logic [SCAN_WIDTH*COUNTER_BITS-1:0] variant_group_counters;
  page_record_t                       variant_group_record;
  logic [15:0]                        variant_scan_cycles;

  always #5 clk = !clk;

  scanner_harness harness (
    .clk                (clk),
    .rst_n              (rst_n),
    .fifo_read_rst_n    (fifo_read_rst_n),
    .test_mode          (test_mode),
    .test_enable        (test_enable),
    .fifo_empty         (fifo_empty),
    .fifo_word          (fifo_word),
    .threshold          (threshold),
    .frame_pages        (frame_pages),
    .send_empty         (send_empty),
    .long_form          (long_form),
    .read_data          (read_data),
    .output_open        (output_open),
    .output_room        (output_room),
    .fifo_read          (fifo_read),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .page_write         (page_write),
    .page_write_select  (page_write_select),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .link_hold          (link_hold),
    .page_full          (page_full),
    .page_record        (page_record),
    .page_release       (page_release),
    .read               (read),
    .read_select        (read_select),
    .read_address       (read_address),
    .group_valid        (group_valid),
    .group_end          (group_end),
    .group_cont         (group_cont),
    .group_address      (group_address),
    .group_hits         (group_hits),
    .group_counters     (group_counters),
    .group_record       (group_record),
    .scan_cycles        (scan_cycles)
  );

  // variant on a gate of its own
  clock_gate u_variant_gate (
    .clk         (clk),
    .enable      ((variant_enable || !variant_released) && !test_mode),
    .test_enable (test_enable),
    .gated_clk   (variant_clk)
  );

  reset_release u_variant_release (
    .clk      (variant_clk),
    .rst_n    (rst_n),
    .released (variant_released)
  );

  scanner_variant variant (
    .clk            (variant_clk),
    .rst_n          (rst_n),
    .clock_enable   (variant_enable),
    .page_full      (page_full),
    .page_record    (page_record),
    .page_release   (variant_page_release),
    .read           (variant_read),
    .read_select    (variant_read_select),
    .read_address   (variant_read_address),
    .read_data      (read_data),
    .output_open    (output_open),
    .output_room    (output_room),
    .group_valid    (variant_group_valid),
    .group_end      (variant_group_end),
    .group_cont     (variant_group_cont),
    .group_address  (variant_group_address),
    .group_hits     (variant_group_hits),
    .group_counters (variant_group_counters),
    .group_record   (variant_group_record),
    .scan_cycles    (variant_scan_cycles)
  );

  // comparison
  int unsigned cycle;
  int unsigned differences;

  task automatic compare(string name, logic [255:0] design_value, logic [255:0] variant_value);
    if (design_value !== variant_value) begin
      differences++;
      if (differences <= 8) begin
        $display("DIFF cycle %0d %s: design %0h, variant %0h", cycle, name, design_value, variant_value);
      end
    end
  endtask

  task automatic compare_outputs();
    compare("clock_enable", 256'(harness.scanner_enable), 256'(variant_enable));
    compare("page_release", 256'(page_release), 256'(variant_page_release));
    compare("read", 256'(read), 256'(variant_read));
    compare("read_select", 256'(read_select), 256'(variant_read_select));
    compare("read_address", 256'(read_address), 256'(variant_read_address));
    compare("group_valid", 256'(group_valid), 256'(variant_group_valid));
    compare("group_end", 256'(group_end), 256'(variant_group_end));
    compare("group_cont", 256'(group_cont), 256'(variant_group_cont));
    compare("group_address", 256'(group_address), 256'(variant_group_address));
    compare("group_hits", 256'(group_hits), 256'(variant_group_hits));
    compare("group_counters", 256'(group_counters), 256'(variant_group_counters));
    compare("group_record", 256'(group_record), 256'(variant_group_record));
    compare("scan_cycles", 256'(scan_cycles), 256'(variant_scan_cycles));
  endtask

  // cases the argument rests on
  int unsigned starts;
  int unsigned gated_starts;
  int unsigned back_to_back_starts;
  int unsigned resumed_starts;
  int unsigned test_mode_starts;
  int unsigned new_threshold_starts;
  int unsigned splits;
  int unsigned last_word_splits;
  int unsigned threshold_changes_in_scan;
  int unsigned records_in_scan;
  int unsigned drops_in_scan;
  int unsigned resets_in_scan;
  int unsigned link_restarts;
  int unsigned apart_cycles;
  int unsigned since_release;
  logic        gate_open_before;
  logic [11:0] threshold_before;
  logic [11:0] last_scan_threshold;

  // Cases are counted where the outputs are compared, with the inputs of the next edge applied.
  task automatic count_cases();
    since_release = page_release != '0 ? 0 : since_release + 1;
    if (harness.u_scanner.start) begin
      starts++;
      if (!gate_open_before) gated_starts++;
      if (since_release == 0) back_to_back_starts++;
      if (harness.u_scanner.next_address != '0) resumed_starts++;
      if (test_mode) test_mode_starts++;
      if (page_record[harness.u_scanner.scan_page].threshold != last_scan_threshold) new_threshold_starts++;
      last_scan_threshold = page_record[harness.u_scanner.scan_page].threshold;
    end
    if (harness.u_scanner.split) begin
      splits++;
      if (harness.u_scanner.expected == 8'(PAGE_WORDS - 1)) last_word_splits++;
    end
    if (harness.u_scanner.active && threshold != threshold_before) threshold_changes_in_scan++;
    if (harness.u_scanner.active && harness.u_page_writer.open_pending) records_in_scan++;
    if (harness.u_scanner.active && harness.u_page_writer.pair_drop && harness.u_page_writer.page_first) drops_in_scan++;
    if (harness.u_scanner.threshold != variant.threshold) apart_cycles++;
    gate_open_before = harness.u_scanner_gate.enable || test_enable;
    threshold_before = threshold;
  endtask

  // link words
  // Bursts respect link_hold except in rude stretches, which overrun the input pages.
  int unsigned frame_words_left;
  int unsigned burst_left;
  logic        frame_open;
  logic        rude;

  function automatic logic [23:0] counter_pair();
    return {12'($urandom_range(0, 1023)), 12'($urandom_range(0, 1023))};
  endfunction

  task automatic next_link_word();
    fifo_empty = 1'b1;
    if (burst_left == 0) begin
      if ($urandom_range(0, 99) < 3) begin
        fifo_empty = 1'b0;
        fifo_word = {1'b1, 1'b0, 4'd0, 4'($urandom_range(0, 3)), 16'($urandom)};
        return;
      end
      if ((link_hold && !rude) || $urandom_range(0, 99) < 20) return;
      burst_left = $urandom_range(1, 64);
      if (!frame_open || frame_words_left == 0 || $urandom_range(0, 999) == 0) begin
        frame_open = 1'b1;
        frame_words_left = (frame_pages == 0 ? 256 : frame_pages) * PAGE_LINK_WORDS;
        if ($urandom_range(0, 9) == 0) frame_words_left += $urandom_range(1, 300);
        fifo_empty = 1'b0;
        fifo_word = {1'b0, 1'b1, counter_pair()};
        burst_left--;
        frame_words_left--;
        return;
      end
    end
    if ($urandom_range(0, 99) < 5) return;
    fifo_empty = 1'b0;
    fifo_word = {1'b0, 1'b0, counter_pair()};
    burst_left--;
    if (frame_words_left > 0) frame_words_left--;
  endtask

  // output pages
  // A part's last group closes its output page, which opens again with fresh room after the coder
  // has sent it, and the room falls by one line for every other group. Long sends let both input
  // pages fill.
  int unsigned send_left [2];
  logic [7:0]  room [2];

  task automatic next_output_pages();
    logic turn;
    turn = harness.u_scanner.output_turn;
    if (group_valid && group_end) begin
      output_open[!turn] = 1'b0;
      send_left[!turn] = $urandom_range(0, 7) == 0 ? $urandom_range(2500, 6000) : $urandom_range(20, 600);
    end else if (group_valid && room[turn] != 0 && $urandom_range(0, 1)) begin
      room[turn]--;
    end
    for (int p = 0; p < 2; p++) begin
      if (!output_open[p]) begin
        if (send_left[p] > 0) begin
          send_left[p]--;
        end else begin
          output_open[p] = 1'b1;
          room[p] = $urandom_range(0, 3) == 0 ? 8'($urandom_range(0, 40)) : 8'($urandom_range(200, 255));
        end
      end
    end
    output_room = room[turn];
  endtask

  // other inputs
  int unsigned test_left;
  int unsigned rude_left;

  task automatic next_inputs();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < WORD_COUNTERS; k++) begin
        read_data[p][k * COUNTER_BITS +: COUNTER_BITS] = 12'($urandom_range(0, 1023));
      end
    end

    if ($urandom_range(0, 299) == 0) threshold = 12'($urandom_range(0, 1023));
    if ($urandom_range(0, 4999) == 0) frame_pages = 8'($urandom_range(1, 3));
    if ($urandom_range(0, 999) == 0) {send_empty, long_form} = 2'($urandom);

    if (test_left > 0) begin
      test_left--;
      test_mode = test_left != 0;
      test_enable = test_mode && $urandom_range(0, 1);
    end else if ($urandom_range(0, 19999) == 0) begin
      test_left = $urandom_range(2000, 5000);
    end

    if (rude_left > 0) begin
      rude_left--;
    end else if ($urandom_range(0, 9999) == 0) begin
      rude_left = $urandom_range(3000, 8000);
    end
    rude = rude_left > 0;
  endtask

  // run
  int unsigned cycles;
  int unsigned reset_left;
  int unsigned link_reset_left;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2_000_000;
    frame_open = 1'b0;
    burst_left = 0;
    frame_words_left = 0;
    reset_left = 4;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom_range(0, 29999) == 0) begin
        reset_left = $urandom_range(1, 4);
      end
      if (link_reset_left > 0) begin
        link_reset_left--;
      end else if ($urandom_range(0, 29999) == 0) begin
        link_reset_left = $urandom_range(1, 4);
      end
      if (rst_n && reset_left > 0 && harness.u_scanner.active) resets_in_scan++;
      if (rst_n && fifo_read_rst_n && reset_left == 0 && link_reset_left > 0) link_restarts++;
      rst_n = reset_left == 0;
      fifo_read_rst_n = rst_n && link_reset_left == 0;
      if (!rst_n || !fifo_read_rst_n) begin
        frame_open = 1'b0;
        burst_left = 0;
      end
      if (!rst_n) begin
        output_open = '0;
        send_left = '{default: 0};
      end

      next_link_word();
      next_output_pages();
      next_inputs();
      #1;
      if (rst_n) begin
        compare_outputs();
        count_cases();
      end
      if (differences > 8) break;
    end

    $display("starts %0d: %0d after a closed gate, %0d right after a release, %0d resumed after CONT, %0d in test mode, %0d with a new threshold",
             starts, gated_starts, back_to_back_starts, resumed_starts, test_mode_starts, new_threshold_starts);
    $display("splits %0d, %0d of them on a last word", splits, last_word_splits);
    $display("while scanning: %0d threshold changes, %0d records written, %0d pages dropped, %0d resets", threshold_changes_in_scan, records_in_scan, drops_in_scan, resets_in_scan);
    $display("link restarts %0d", link_restarts);
    $display("cycles with the threshold registers apart: %0d", apart_cycles);

    if (differences > 0) begin
      $error("scanner variant check failed: %0d differences in %0d cycles", differences, cycle);
    end else if (gated_starts == 0 || back_to_back_starts == 0 || resumed_starts == 0 || test_mode_starts == 0 ||
                 new_threshold_starts == 0 || last_word_splits == 0 || threshold_changes_in_scan == 0 ||
                 records_in_scan == 0 || drops_in_scan == 0 || resets_in_scan == 0 || link_restarts == 0 ||
                 apart_cycles == 0) begin
      $error("scanner variant check failed: a case above was never reached in %0d cycles", cycle);
    end else begin
      $display("scanner variant check passed: %0d cycles, no difference", cycle);
    end
    $finish;
  end

endmodule
