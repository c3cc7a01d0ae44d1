// Scanner: reads the full input pages in turn, one word a read, compares every counter
// with the page's threshold and passes SCAN_WIDTH counters a cycle with their hit flags
// to the compactor. A word with more than eight hits is passed in two halves, and the
// reads behind it are discarded and issued again, so groups always leave in address
// order. Reads go only while the open output page has room for every read in flight.
module scanner
  import zsr_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(PAGE_COUNTERS / SCAN_WIDTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               clock_enable,
  input  logic [1:0]                         page_full,
  input  page_record_t [1:0]                 page_record,
  output logic [1:0]                         page_release,
  output logic                               read,
  output logic                               read_select,
  output logic [7:0]                         read_address,
  input  logic [1:0][WORD_BITS-1:0]          read_data,
  input  logic [1:0]                         output_open,
  input  logic [7:0]                         output_room,
  output logic                               group_valid,
  output logic                               group_end,
  output logic                               group_cont,
  output logic [GROUP_BITS-1:0]              group_address,
  output logic [SCAN_WIDTH-1:0]              group_hits,
  output logic [SCAN_WIDTH*COUNTER_BITS-1:0] group_counters,
  output page_record_t                       group_record,
  output logic [15:0]                        scan_cycles
);

  localparam int READ_CYCLES = WORD_COUNTERS / SCAN_WIDTH;
  localparam int GROUP_COUNTER_BITS = SCAN_WIDTH * COUNTER_BITS;
  localparam int HIT_COUNT_BITS = $clog2(SCAN_WIDTH + 1);
  localparam int HALF_WIDTH = SCAN_WIDTH / 2;
  localparam int THRESHOLD_COPIES = SCAN_WIDTH / 4;
  localparam int GAP_BITS = 4;
  localparam logic [7:0] LAST_WORD = 8'(PAGE_WORDS - 1);

  logic                scan_page;
  logic                output_turn;
  logic                active;
  logic [8:0]          next_address;
  logic [7:0]          expected;
  logic                sram_valid;
  logic                data_valid;
  logic                data_half;
  logic [1:0]          downstream_valid;
  logic [GAP_BITS-1:0] scan_gap;

  logic                     plain_read;
  logic [7:0]               plain_address;
  logic                     retry_read;
  logic                     read_first;
  logic                     split_first;
  logic                     group_page;
  logic [WORD_COUNTERS-1:0] select_page;
  logic [THRESHOLD_COPIES-1:0][11:0] threshold;

  logic [WORD_BITS-1:0]          word;
  logic [GROUP_COUNTER_BITS-1:0] counters;
  logic [SCAN_WIDTH-1:0]         hits;
  logic [SCAN_WIDTH-1:0]         pass_hits;
  logic [HIT_COUNT_BITS-1:0]     hit_count;
  logic                          split;
  logic                          word_done;
  logic                          last_pass;
  logic                          page_done;
  logic [GROUP_BITS-1:0]         pass_address;

  logic [2:0] in_flight;
  logic       credit;
  logic [8:0] retry_next;
  logic [8:0] resume_address;
  logic       start;
  logic       issue_ready;
  logic       issue;
  logic       cont_now;

  // page select
  // Each counter selects its page with a copy of scan_page of its own, so that no
  // register drives all 192 data bits. The copies follow scan_page a cycle late, and
  // the first word of a new page reaches this stage three cycles after it changes.
  for (genvar k = 0; k < WORD_COUNTERS; k++) begin : g_select
    assign word[k * COUNTER_BITS +: COUNTER_BITS] = read_data[select_page[k]][k * COUNTER_BITS +: COUNTER_BITS];
  end

  if (READ_CYCLES == 1) begin : g_full_word
    assign counters = word;
    assign pass_address = expected;
  end else begin : g_half_word
    assign counters = word[data_half * GROUP_COUNTER_BITS +: GROUP_COUNTER_BITS];
    assign pass_address = {expected, data_half};
  end

  // threshold compare
  // Every four counters have a copy of the threshold of their own, and nibbles are
  // compared side by side and then joined, where a comparison from the low bit up
  // would take twelve gate levels.
  for (genvar k = 0; k < SCAN_WIDTH; k++) begin : g_compare
    logic [2:0] nibble_above;
    logic [2:1] nibble_equal;

    for (genvar n = 0; n < 3; n++) begin : g_nibble
      assign nibble_above[n] = counters[k * COUNTER_BITS + 4 * n +: 4] > threshold[k / 4][4 * n +: 4];
      if (n > 0) begin : g_equal
        assign nibble_equal[n] = counters[k * COUNTER_BITS + 4 * n +: 4] == threshold[k / 4][4 * n +: 4];
      end
    end

    assign hits[k] = nibble_above[2] || (nibble_equal[2] && (nibble_above[1] || (nibble_equal[1] && nibble_above[0])));
  end

  assign hit_count = HIT_COUNT_BITS'($countones(hits));
  assign split = READ_CYCLES == 1 && data_valid && hit_count > HIT_COUNT_BITS'(LINE_ENTRIES);
  assign word_done = data_valid && (READ_CYCLES == 1 || data_half);
  assign last_pass = word_done && !split && expected == LAST_WORD;
  assign page_done = last_pass || (split_first && group_address == GROUP_BITS'(LAST_WORD));

  // read credit, 16 entries for each stage that holds a word or part of one
  assign in_flight = 3'(read) + 3'(sram_valid) + 3'(data_valid) + 3'(group_valid) + 3'(downstream_valid[0]) + 3'(downstream_valid[1]);
  assign credit = output_room > 8'(in_flight);

  // After a split, reading resumes at the word behind the split one, and the reads
  // already issued behind it are discarded. The split is known too late in its cycle
  // to steer the read, so the read port registers both the planned read and the
  // retry of the next word, and split_first picks one in the following cycle. The
  // address path into the SRAM has time to spare for that select.
  assign read = split_first ? retry_read : plain_read;
  assign read_address = split_first ? expected : plain_address;
  assign read_select = scan_page;

  assign retry_next = 9'(group_address) + 9'd1 + 9'(retry_read);
  assign resume_address = split_first ? retry_next : next_address;
  assign start = !active && page_full[scan_page] && output_open[output_turn];
  assign issue_ready = (active || start) && output_open[output_turn] && credit && (READ_CYCLES == 1 || !read);
  assign issue = issue_ready && !resume_address[8];
  assign cont_now = active && !resume_address[8] && !credit && in_flight == '0;

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plain_read <= 1'b0;
      plain_address <= '0;
      retry_read <= 1'b0;
      read_first <= 1'b0;
      next_address <= '0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
      data_half <= 1'b0;
    end else begin
      plain_read <= issue;
      if (issue) begin
        plain_address <= resume_address[7:0];
      end
      retry_read <= issue_ready && expected != LAST_WORD;
      read_first <= !active;

      if (page_done) begin
        next_address <= '0;
      end else if (issue) begin
        next_address <= resume_address + 9'd1;
      end else begin
        next_address <= resume_address;
      end

      sram_valid <= read && !split;
      if (READ_CYCLES == 1) begin
        data_valid <= sram_valid && !split;
      end else begin
        data_valid <= sram_valid || (data_valid && !data_half);
        data_half <= data_valid && !data_half;
      end
    end
  end

  // page and part sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_page <= 1'b0;
      select_page <= '0;
      threshold <= '0;
      output_turn <= 1'b0;
      active <= 1'b0;
      expected <= '0;
      page_release <= '0;
      downstream_valid <= '0;
    end else begin
      if (page_done || cont_now) begin
        active <= 1'b0;
        output_turn <= !output_turn;
      end else if (start) begin
        active <= 1'b1;
      end

      if (page_done) begin
        scan_page <= !scan_page;
      end
      select_page <= {WORD_COUNTERS{scan_page}};
      page_release <= page_done ? 2'(1 << scan_page) : '0;

      if (word_done) begin
        expected <= expected + 8'd1;
      end

      // The record of a full page holds still until the page is released.
      if (start) begin
        threshold <= {THRESHOLD_COPIES{page_record[scan_page].threshold}};
      end

      downstream_valid <= {downstream_valid[0], group_valid};
    end
  end

  // scan cycles of the part, first read to last read
  // They are counted at the read port, a cycle after the issue, so that the count
  // does not wait for the split decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_cycles <= '0;
      scan_gap <= '0;
    end else if (read) begin
      scan_cycles <= read_first ? 16'(READ_CYCLES) : scan_cycles + 16'(scan_gap) + 16'd1;
      scan_gap <= '0;
    end else if (active) begin
      scan_gap <= scan_gap + 1'b1;
    end
  end

  // halves of a split word
  // The hits go out of a register, masked for the first half on the way in, and the
  // second half waits in its own register.
  if (READ_CYCLES == 1) begin : g_split_hits
    logic [HALF_WIDTH-1:0] upper_hits;

    always_ff @(posedge clk) begin
      if (data_valid) begin
        upper_hits <= hits[SCAN_WIDTH-1:HALF_WIDTH];
      end
    end

    assign pass_hits = split_first ? {upper_hits, HALF_WIDTH'(0)} : split ? {HALF_WIDTH'(0), hits[HALF_WIDTH-1:0]} : hits;
  end else begin : g_whole_hits
    assign pass_hits = hits;
  end

  // compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_end <= 1'b0;
      group_cont <= 1'b0;
      group_hits <= '0;
      split_first <= 1'b0;
    end else if (split_first) begin
      group_valid <= 1'b1;
      group_end <= page_done;
      group_hits <= pass_hits;
      split_first <= 1'b0;
    end else if (data_valid) begin
      group_valid <= 1'b1;
      group_end <= last_pass;
      group_cont <= 1'b0;
      group_hits <= pass_hits;
      split_first <= split;
    end else begin
      group_valid <= cont_now;
      group_end <= cont_now;
      group_cont <= cont_now;
      group_hits <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      group_counters <= counters;
      group_address <= pass_address;
    end
    if (!split_first) begin
      group_page <= scan_page;
    end
  end

  assign group_record = page_record[group_page];

  assign clock_enable = active || start || group_valid || |downstream_valid || |page_release;

  // checks
  compare_stage_free: assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> !split_first);
  group_fits_line: assert property (@(posedge clk) disable iff (!rst_n) $countones(group_hits) <= LINE_ENTRIES);
  split_takes_two_cycles: assert property (@(posedge clk) disable iff (!rst_n) split_first |=> group_valid && !split_first && !data_valid);
  read_gap_counted: assert property (@(posedge clk) disable iff (!rst_n) active |-> scan_gap != '1);
  release_full_page: assert property (@(posedge clk) disable iff (!rst_n) page_release != '0 |-> page_release == 2'(1 << !scan_page) && page_full[!scan_page]);
  select_follows_page: assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> select_page == {WORD_COUNTERS{scan_page}});
  threshold_of_page: assert property (@(posedge clk) disable iff (!rst_n) data_valid |-> threshold == {THRESHOLD_COPIES{page_record[scan_page].threshold}});
  read_owned_page: assert property (@(posedge clk) disable iff (!rst_n) read |-> page_full[read_select]);

endmodule
