`timescale 1ns/1ps

// Bound into the released chip bench: judges its first failure against the rule of release 1.2
module released_bench_watch;
  import zsr_model_pkg::*;

  bit judged = 0;
  bit collecting = 0;
  zsr_page page;
  int entry_count;
  int header_words;
  int address;
  int entries;
  bit long_pending;
  int wrong_entries;
  int equal_entries;

  // One entry of the failing frame, checked against the new rule
  function automatic void take_entry(int run);
    address += run + 1;
    entries++;
    if (address >= PAGE_COUNTERS || page.counters[address] < page.threshold)
      wrong_entries++;
    else if (page.counters[address] == page.threshold)
      equal_entries++;
  endfunction

  // Entries rise in address, so with none below the threshold and as many as the counters at or
  // above it, they are exactly those counters.
  function automatic void verdict();
    int above = 0;
    int at_or_above = 0;
    for (int a = 0; a < PAGE_COUNTERS; a++) begin
      if (page.counters[a] > page.threshold)
        above++;
      if (page.counters[a] >= page.threshold)
        at_or_above++;
    end
    $display("released bench watch: %s: %0d entries sent, %0d at a counter equal to the threshold, %0d below it",
             page.name(), entries, equal_entries, wrong_entries);
    $display("released bench watch: the page has %0d counters above the threshold and %0d at or above it",
             above, at_or_above);
    if (wrong_entries == 0 && entries == at_or_above && at_or_above > above)
      $display("RELEASED BENCH EQUAL-THRESHOLD MISMATCH: the chip sent the counters at or above the threshold, %s",
               "the released bench expected those above it");
    else
      $display("RELEASED BENCH OTHER MISMATCH");
    $finish;
  endfunction

  always @(posedge zsr_chip_tb.out_clk) begin
    logic [15:0] word;
    #0.01;
    word = zsr_chip_tb.held_data;
    if (collecting && zsr_chip_tb.held_valid === 1'b1) begin
      if (header_words > 0) begin
        header_words--;
      end else if (long_pending) begin
        long_pending = 0;
      end else if (word[15]) begin
        take_entry(word[11:0]);
        long_pending = 1;
      end else begin
        take_entry(word[14:12]);
      end
      if (header_words == 0 && entries == entry_count && !long_pending)
        verdict();
    end else if (!judged && zsr_chip_tb.frame_check.errors != 0) begin
      judged = 1;
      page = zsr_chip_tb.frame_check.page;
      // the first failure must be word 1 of an ordinary frame, the entry count
      if (zsr_chip_tb.frame_check.got_words.size() != 2 || zsr_chip_tb.frame_check.got_words[1][15]) begin
        $display("RELEASED BENCH OTHER MISMATCH: the first failure is not the entry count of a whole page");
        $finish;
      end
      entry_count = zsr_chip_tb.frame_check.got_words[1][11:0];
      address = -1;
      entries = 0;
      long_pending = 0;
      // words 2 and 3 come before the entries
      header_words = 2;
      collecting = 1;
      if (entry_count == 0)
        verdict();
    end
  end

endmodule

bind zsr_chip_tb released_bench_watch u_released_bench_watch ();
