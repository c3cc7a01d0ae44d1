// Page writer: takes every word out of the link FIFO, passes configuration words to the
// register bank and packs data words into the filling input page, eight FIFO words to
// one 192-bit write. A page opens at its first counter with a copy of the settings in
// its record, and a page that finds no free input page is dropped whole and reported as
// an overrun. link_hold rises when the room left falls below HOLD_ROOM counters.
module page_writer
  import zsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      clock_enable,
  input  logic                      fifo_empty,
  input  logic [FIFO_WORD_BITS-1:0] fifo_word,
  output logic                      fifo_read,
  input  logic                      link_restart,
  output logic                      config_write,
  output logic [3:0]                config_address,
  output logic [15:0]               config_data,
  input  logic [11:0]               threshold,
  input  logic [7:0]                frame_pages,
  input  logic                      send_empty,
  input  logic                      long_form,
  output logic                      page_write,
  output logic                      page_write_select,
  output logic [7:0]                page_write_address,
  output logic [WORD_BITS-1:0]      page_write_data,
  output logic [1:0]                page_full,
  output page_record_t [1:0]        page_record,
  input  logic [1:0]                page_release,
  output logic                      link_hold
);

  localparam int PAIR_BITS = 2 * COUNTER_BITS;
  localparam int SLOTS = WORD_COUNTERS / 2;
  localparam int SLOT_BITS = 3;
  localparam int POSITION_BITS = 11;
  localparam int ROOM_BITS = 15;
  localparam logic [ROOM_BITS-1:0] PAGE_ROOM = ROOM_BITS'(PAGE_COUNTERS);
  localparam logic [ROOM_BITS-1:0] HOLD_LIMIT = ROOM_BITS'(HOLD_ROOM);

  logic                      in_valid;
  logic [FIFO_WORD_BITS-1:0] in_word;
  logic [PAIR_BITS-1:0]      pair;
  logic                      config_word;
  logic                      data_word;
  logic                      frame_start;
  logic                      frame_data;

  logic                     frame_active;
  logic [7:0]               frame_number;
  logic [7:0]               frame_pages_copy;
  logic [7:0]               page_index;
  logic [POSITION_BITS-1:0] position;
  logic                     writing;
  logic                     fill_page;
  logic [1:0]               page_busy;
  logic                     overrun;
  logic                     open_pending;
  logic                     start_pending;

  logic                 page_first;
  logic                 page_last;
  logic                 frame_last_page;
  logic                 fill_free;
  logic                 page_open;
  logic                 pair_store;
  logic                 pair_drop;
  logic                 page_complete;
  logic [SLOT_BITS-1:0] slot;
  logic                 word_complete;
  logic [1:0]           last_write;
  logic [7:0]           record_pages;
  page_record_t         opened_record;

  logic [ROOM_BITS-1:0] filling_room;
  logic [ROOM_BITS-1:0] free_room;
  logic [ROOM_BITS-1:0] room;
  logic                 hold_next;

  // FIFO word register
  assign fifo_read = !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      in_word <= fifo_word;
    end
  end

  assign pair = in_word[PAIR_BITS-1:0];
  assign config_word = in_valid && in_word[FIFO_KIND];
  assign data_word = in_valid && !in_word[FIFO_KIND] && !link_restart;
  assign frame_start = data_word && in_word[FIFO_FRAME_START];
  assign frame_data = data_word && !in_word[FIFO_FRAME_START] && frame_active;

  // configuration words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= config_word;
    end
  end

  always_ff @(posedge clk) begin
    if (config_word) begin
      config_address <= pair[19:16];
      config_data <= pair[15:0];
    end
  end

  // word decisions
  assign page_first = position == '0;
  assign page_last = &position;
  assign frame_last_page = page_index == frame_pages_copy - 8'd1;
  assign fill_free = !page_busy[fill_page];
  assign page_open = (frame_start && (writing || fill_free)) || (frame_data && !writing && page_first && fill_free);
  assign pair_store = page_open || (frame_data && writing);
  assign pair_drop = (frame_start || frame_data) && !pair_store;
  assign page_complete = frame_data && page_last;
  assign slot = frame_start ? '0 : position[SLOT_BITS-1:0];
  assign word_complete = pair_store && slot == SLOT_BITS'(SLOTS - 1);

  // frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_number <= '1;
      page_index <= '0;
      position <= '0;
    end else begin
      if (link_restart) begin
        frame_active <= 1'b0;
      end else if (frame_start) begin
        frame_active <= 1'b1;
      end else if (page_complete && frame_last_page) begin
        frame_active <= 1'b0;
      end

      if (frame_start) begin
        frame_number <= frame_number + 1'b1;
        page_index <= '0;
        position <= POSITION_BITS'(1);
      end else if (frame_data) begin
        position <= position + 1'b1;
        if (page_last) begin
          page_index <= page_index + 1'b1;
        end
      end
    end
  end

  // Settings are taken one cycle after the opening word so that a configuration word
  // just ahead of it on the link has reached the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= 1'b0;
      start_pending <= 1'b0;
      frame_pages_copy <= 8'd1;
    end else begin
      open_pending <= page_open;
      start_pending <= frame_start;
      if (start_pending) begin
        frame_pages_copy <= frame_pages;
      end
    end
  end

  // input page flags
  for (genvar p = 0; p < 2; p++) begin : g_page
    assign last_write[p] = page_write && page_write_select == p && &page_write_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_busy[p] <= 1'b0;
        page_full[p] <= 1'b0;
      end else begin
        page_busy[p] <= (page_busy[p] || (page_open && fill_page == p)) && !page_release[p];
        page_full[p] <= (page_full[p] || last_write[p]) && !page_release[p];
      end
    end

    page_released_when_full: assert property (@(posedge clk) disable iff (!rst_n) page_release[p] |-> page_full[p]);
    page_full_is_busy: assert property (@(posedge clk) disable iff (!rst_n) page_full[p] |-> page_busy[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      fill_page <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (page_open) begin
        writing <= 1'b1;
      end else if (page_complete) begin
        writing <= 1'b0;
      end
      if (page_complete && writing) begin
        fill_page <= !fill_page;
      end
      overrun <= pair_drop || (overrun && !open_pending);
    end
  end

  // page record
  assign record_pages = start_pending ? frame_pages : frame_pages_copy;

  always_comb begin
    opened_record.threshold = threshold;
    opened_record.send_empty = send_empty;
    opened_record.long_form = long_form;
    opened_record.frame_number = frame_number;
    opened_record.page_index = page_index;
    opened_record.last_page = page_index == record_pages - 8'd1;
    opened_record.overrun = overrun;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_record <= '0;
    end else if (open_pending) begin
      page_record[fill_page] <= opened_record;
    end
  end

  // packing and write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write <= 1'b0;
    end else begin
      page_write <= word_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      page_write_select <= fill_page;
      page_write_address <= position[POSITION_BITS-1:SLOT_BITS];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (pair_store && slot == s) begin
        page_write_data[PAIR_BITS*s +: PAIR_BITS] <= pair;
      end
    end
  end

  // link hold
  assign filling_room = writing ? PAGE_ROOM - ROOM_BITS'({position, 1'b0}) : '0;
  assign free_room = (page_busy[0] ? '0 : PAGE_ROOM) + (page_busy[1] ? '0 : PAGE_ROOM);
  assign room = filling_room + free_room;
  assign hold_next = link_restart || room < HOLD_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_hold <= 1'b1;
    end else begin
      link_hold <= hold_next;
    end
  end

  assign clock_enable = fifo_read || in_valid || open_pending || start_pending || config_write || page_write || |page_release || hold_next != link_hold || (link_restart && frame_active);

  page_write_while_filling: assert property (@(posedge clk) disable iff (!rst_n) page_write |-> page_busy[page_write_select] && !page_full[page_write_select]);
  filling_page_owned: assert property (@(posedge clk) disable iff (!rst_n) writing |-> page_busy[fill_page] && !page_full[fill_page]);

endmodule
