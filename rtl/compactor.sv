// Compactor: packs the hits of each scanner group into entries {address, count} and
// writes them as eight-entry lines into the open output page. A prefix count of the
// misses gives each hit its distance to the low end, a log shifter moves the hits by
// that distance, and a window of up to fifteen entries merges each group behind the
// entries left over. The page closes after the input page's last entry or on CONT.
module compactor
  import zsr_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(SCAN_WIDTH),
  localparam int GROUP_BITS = $clog2(PAGE_COUNTERS) - INDEX_BITS
) (
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               clock_enable,
  input  logic                               group_valid,
  input  logic                               group_end,
  input  logic                               group_cont,
  input  logic [GROUP_BITS-1:0]              group_address,
  input  logic [SCAN_WIDTH-1:0]              group_hits,
  input  logic [SCAN_WIDTH*COUNTER_BITS-1:0] group_counters,
  input  page_record_t                       group_record,
  input  logic [15:0]                        scan_cycles,
  output logic [1:0]                         output_open,
  output logic [7:0]                         output_room,
  output logic                               line_write,
  output logic                               line_select,
  output logic [7:0]                         line_address,
  output logic [LINE_BITS-1:0]               line_data,
  output logic [1:0]                         out_page_closed,
  output logic [1:0][11:0]                   out_page_entries,
  output logic [1:0]                         out_page_cont,
  output logic [1:0][15:0]                   out_page_scan_cycles,
  output page_record_t [1:0]                 out_page_record,
  input  logic [1:0]                         out_page_release
);

  localparam int SLOT_BITS = INDEX_BITS + COUNTER_BITS;
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int TOTAL_BITS = $clog2(LINE_ENTRIES + 1);
  localparam int WINDOW = 2 * LINE_ENTRIES - 1;
  localparam int BASE_BITS = $clog2(LINE_ENTRIES);
  localparam int FILL_BITS = $clog2(WINDOW + 1);
  localparam int LINE_NUMBER_BITS = $clog2(PAGE_WORDS + 1);
  localparam int ENTRY_COUNT_BITS = 12;
  localparam logic [ENTRY_COUNT_BITS-1:0] PAGE_SIZE = ENTRY_COUNT_BITS'(PAGE_ENTRIES);

  // prefix stage
  logic                  prefix_valid;
  logic                  prefix_end;
  logic                  prefix_cont;
  logic [SCAN_WIDTH-1:0] prefix_hits;
  logic [TOTAL_BITS-1:0] prefix_total;
  logic [GROUP_BITS-1:0] prefix_address;
  logic [SCAN_WIDTH-1:0][COUNTER_BITS-1:0] prefix_counters;
  logic [SCAN_WIDTH-1:0][INDEX_BITS-1:0]   prefix_shift;

  // packed stage
  logic                  packed_valid;
  logic                  packed_end;
  logic                  packed_cont;
  logic [TOTAL_BITS-1:0] packed_total;
  logic [GROUP_BITS-1:0] packed_address;
  logic [LINE_ENTRIES-1:0][SLOT_BITS-1:0] packed_slots;

  // window and page
  logic [WINDOW-1:0][ENTRY_BITS-1:0] window;
  logic [FILL_BITS-1:0]              fill;
  logic [LINE_NUMBER_BITS-1:0]       line_number;
  logic                              open;
  logic                              closing;
  logic                              closing_cont;
  logic                              turn;

  logic [ENTRY_COUNT_BITS-1:0] used;
  logic [FILL_BITS-1:0]        fill_after;
  logic [LINE_NUMBER_BITS-1:0] line_after;
  logic [ENTRY_COUNT_BITS-1:0] used_after;
  logic [BASE_BITS-1:0]        base;
  logic [FILL_BITS-1:0]        fill_next;
  logic                        write_next;
  logic                        close;
  logic                        open_next;
  logic [WINDOW-1:0][ENTRY_BITS-1:0] window_next;

  // Inclusive count of misses up to each position, Sklansky form. At a hit it is the
  // distance the hit moves down.
  logic [INDEX_BITS:0][SCAN_WIDTH-1:0][COUNT_BITS-1:0] misses;

  for (genvar i = 0; i < SCAN_WIDTH; i++) begin : g_miss
    assign misses[0][i] = COUNT_BITS'(!group_hits[i]);
  end

  for (genvar l = 0; l < INDEX_BITS; l++) begin : g_prefix_level
    for (genvar i = 0; i < SCAN_WIDTH; i++) begin : g_prefix
      if (((i >> l) & 1) == 1) begin : g_add
        assign misses[l + 1][i] = misses[l][i] + misses[l][((i >> l) << l) - 1];
      end else begin : g_pass
        assign misses[l + 1][i] = misses[l][i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
      prefix_end <= 1'b0;
      prefix_cont <= 1'b0;
      prefix_hits <= '0;
      prefix_total <= '0;
    end else begin
      prefix_valid <= group_valid;
      prefix_end <= group_end;
      prefix_cont <= group_cont;
      prefix_hits <= group_hits;
      prefix_total <= TOTAL_BITS'(COUNT_BITS'(SCAN_WIDTH) - misses[INDEX_BITS][SCAN_WIDTH-1]);
    end
  end

  // A hit at position i moves at most i places, so the upper shift bits of the low
  // positions are constant and their flops drop out.
  for (genvar i = 0; i < SCAN_WIDTH; i++) begin : g_prefix_slot
    localparam logic [INDEX_BITS-1:0] SHIFT_MASK = INDEX_BITS'((1 << $clog2(i + 1)) - 1);

    always_ff @(posedge clk) begin
      prefix_counters[i] <= group_counters[i * COUNTER_BITS +: COUNTER_BITS];
      prefix_shift[i] <= misses[INDEX_BITS][i][INDEX_BITS-1:0] & SHIFT_MASK;
    end
  end

  always_ff @(posedge clk) begin
    prefix_address <= group_address;
  end

  // Compaction network. Level k moves a hit down by 2^k when bit k of its shift is
  // set. Taking the bits from the low end keeps the hits apart at every level.
  logic [INDEX_BITS:0][SCAN_WIDTH-1:0]                network_valid;
  logic [INDEX_BITS:0][SCAN_WIDTH-1:0][SLOT_BITS-1:0] network_slot;

  for (genvar i = 0; i < SCAN_WIDTH; i++) begin : g_network_input
    assign network_valid[0][i] = prefix_hits[i];
    assign network_slot[0][i] = {prefix_shift[i], prefix_counters[i]};
  end

  for (genvar k = 0; k < INDEX_BITS; k++) begin : g_network_level
    for (genvar x = 0; x < SCAN_WIDTH; x++) begin : g_network
      logic take;
      logic stay;

      if (x + (1 << k) < SCAN_WIDTH) begin : g_upper
        assign take = network_valid[k][x + (1 << k)] && network_slot[k][x + (1 << k)][COUNTER_BITS + k];
        assign network_slot[k + 1][x] = take ? network_slot[k][x + (1 << k)] : network_slot[k][x];
      end else begin : g_top
        assign take = 1'b0;
        assign network_slot[k + 1][x] = network_slot[k][x];
      end

      assign stay = network_valid[k][x] && !network_slot[k][x][COUNTER_BITS + k];
      assign network_valid[k + 1][x] = take || stay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
      packed_end <= 1'b0;
      packed_cont <= 1'b0;
      packed_total <= '0;
    end else begin
      packed_valid <= prefix_valid;
      packed_end <= prefix_end;
      packed_cont <= prefix_cont;
      packed_total <= prefix_total;
    end
  end

  // The original position is the landing place plus the shift.
  for (genvar j = 0; j < LINE_ENTRIES; j++) begin : g_packed
    logic [INDEX_BITS-1:0] shift;

    assign shift = network_slot[INDEX_BITS][j][COUNTER_BITS +: INDEX_BITS];

    always_ff @(posedge clk) begin
      packed_slots[j] <= {shift + INDEX_BITS'(j), network_slot[INDEX_BITS][j][COUNTER_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    packed_address <= prefix_address;
  end

  // Window merge. The entries left over in the current line stay in front, and the
  // new group is shifted in behind them by the fill count, one bit a level.
  assign base = fill[BASE_BITS-1:0];
  assign fill_next = FILL_BITS'(base) + FILL_BITS'(packed_total);
  assign write_next = packed_total != '0 || fill > FILL_BITS'(LINE_ENTRIES);

  logic [BASE_BITS:0][WINDOW-1:0][SLOT_BITS-1:0] spread;

  for (genvar i = 0; i < WINDOW; i++) begin : g_spread_input
    if (i < LINE_ENTRIES) begin : g_slot
      assign spread[0][i] = packed_slots[i];
    end else begin : g_empty
      assign spread[0][i] = '0;
    end
  end

  for (genvar b = 0; b < BASE_BITS; b++) begin : g_spread_level
    for (genvar i = 0; i < WINDOW; i++) begin : g_spread
      if (i >= (1 << b)) begin : g_shift
        assign spread[b + 1][i] = base[b] ? spread[b][i - (1 << b)] : spread[b][i];
      end else begin : g_low
        assign spread[b + 1][i] = base[b] ? '0 : spread[b][i];
      end
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    if (i < LINE_ENTRIES - 1) begin : g_kept
      logic [ENTRY_BITS-1:0] kept;

      assign kept = fill[BASE_BITS] ? window[i + LINE_ENTRIES] : window[i];
      assign window_next[i] = BASE_BITS'(i) < base ? kept : {packed_address, spread[BASE_BITS][i]};
    end else begin : g_new
      assign window_next[i] = {packed_address, spread[BASE_BITS][i]};
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  assign line_data = window[LINE_ENTRIES-1:0];
  assign line_address = line_number[7:0];
  assign line_select = turn;

  // page fill and room
  // The room leaves for the scanner's credit check from a register loaded with the
  // next fill and line number, because fill also drives the whole window and its
  // buffering would otherwise sit on the read issue path.
  assign used = {line_number, BASE_BITS'(0)} + ENTRY_COUNT_BITS'(fill);
  assign fill_after = close ? '0 : fill_next;
  assign line_after = close ? '0 : line_number + LINE_NUMBER_BITS'(fill[BASE_BITS]);
  assign used_after = {line_after, BASE_BITS'(0)} + ENTRY_COUNT_BITS'(fill_after);

  // page open and close
  assign close = closing && fill <= FILL_BITS'(LINE_ENTRIES);
  assign open_next = !open && !out_page_closed[turn];
  assign output_open = open ? 2'(1 << turn) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      line_number <= '0;
      output_room <= 8'(PAGE_SIZE >> 4);
      line_write <= 1'b0;
      open <= 1'b0;
      closing <= 1'b0;
      closing_cont <= 1'b0;
      turn <= 1'b0;
      out_page_closed <= '0;
    end else begin
      line_write <= write_next;
      fill <= fill_after;
      line_number <= line_after;
      output_room <= 8'((PAGE_SIZE - used_after) >> 4);

      if (close) begin
        open <= 1'b0;
        closing <= 1'b0;
        turn <= !turn;
      end else begin
        if (open_next) begin
          open <= 1'b1;
        end
        if (packed_valid && packed_end) begin
          closing <= 1'b1;
          closing_cont <= packed_cont;
        end
      end

      for (int p = 0; p < 2; p++) begin
        out_page_closed[p] <= (out_page_closed[p] || (close && turn == 1'(p))) && !out_page_release[p];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_out_page
    always_ff @(posedge clk) begin
      if (close && turn == p) begin
        out_page_entries[p] <= used;
        out_page_cont[p] <= closing_cont;
        out_page_scan_cycles[p] <= scan_cycles;
      end
      if (group_valid && turn == p) begin
        out_page_record[p] <= group_record;
      end
    end
  end

  assign clock_enable = group_valid || prefix_valid || packed_valid || line_write || closing || |out_page_release || open_next;

  // checks
  // The last entry merged into the page, read only by the order checks below.
  logic [11:0] order_last;
  logic        order_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_seen <= 1'b0;
    end else if (close) begin
      order_seen <= 1'b0;
    end else if (packed_total != '0) begin
      order_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (packed_total != '0) begin
      order_last <= {packed_address, packed_slots[BASE_BITS'(packed_total - 1'b1)][COUNTER_BITS +: INDEX_BITS]};
    end
  end

  for (genvar j = 1; j < LINE_ENTRIES; j++) begin : g_order
    group_in_order: assert property (@(posedge clk) disable iff (!rst_n) j < packed_total |-> packed_slots[j][COUNTER_BITS +: INDEX_BITS] > packed_slots[j - 1][COUNTER_BITS +: INDEX_BITS]);
  end

  groups_in_order: assert property (@(posedge clk) disable iff (!rst_n) packed_total != '0 && order_seen |-> {packed_address, packed_slots[0][COUNTER_BITS +: INDEX_BITS]} > order_last);
  hits_all_packed: assert property (@(posedge clk) disable iff (!rst_n) network_valid[INDEX_BITS] == SCAN_WIDTH'((1 << prefix_total) - 1));
  entries_written_next: assert property (@(posedge clk) disable iff (!rst_n) packed_total != '0 |=> line_write);
  leftover_written_next: assert property (@(posedge clk) disable iff (!rst_n) fill > FILL_BITS'(LINE_ENTRIES) |=> line_write);
  page_not_overfilled: assert property (@(posedge clk) disable iff (!rst_n) line_write |-> line_number < LINE_NUMBER_BITS'(PAGE_WORDS));
  room_of_fill: assert property (@(posedge clk) disable iff (!rst_n) output_room == 8'((PAGE_SIZE - used) >> 4));
  groups_only_while_open: assert property (@(posedge clk) disable iff (!rst_n) group_valid |-> open && !closing);

endmodule
