package zsr_pkg;

  // scanner width, set from the first synthesis
`ifdef ZSR_SCAN_WIDTH_8
  localparam int SCAN_WIDTH = 8;
`else
  localparam int SCAN_WIDTH = 16;
`endif

  // counters and pages
  localparam int COUNTER_BITS = 12;
  localparam int WORD_COUNTERS = 16;
  localparam int WORD_BITS = WORD_COUNTERS * COUNTER_BITS;
  localparam int PAGE_WORDS = 256;
  localparam int PAGE_COUNTERS = PAGE_WORDS * WORD_COUNTERS;

  // output page lines
  localparam int ENTRY_BITS = 24;
  localparam int LINE_ENTRIES = 8;
  localparam int LINE_BITS = LINE_ENTRIES * ENTRY_BITS;
  localparam int PAGE_ENTRIES = PAGE_WORDS * LINE_ENTRIES;

  // link FIFO word: {kind, frame_start, payload}
  localparam int FIFO_WORD_BITS = 26;
  localparam int FIFO_KIND = 25;
  localparam int FIFO_FRAME_START = 24;

  // burst types
  localparam logic [3:0] BURST_FRAME_START = 4'd1;
  localparam logic [3:0] BURST_DATA = 4'd2;
  localparam logic [3:0] BURST_CONFIG = 4'd3;

  // register addresses
  localparam logic [3:0] REG_THRESHOLD = 4'd0;
  localparam logic [3:0] REG_FRAME_PAGES = 4'd1;
  localparam logic [3:0] REG_OUTPUT_OPTIONS = 4'd2;
  localparam logic [3:0] REG_SOFT_RESET = 4'd3;

  // flow control and resets
  localparam int HOLD_ROOM = 256;
  localparam int SOFT_RESET_CYCLES = 16;

  // settings copied when a page opens
  typedef struct packed {
    logic [11:0] threshold;
    logic        send_empty;
    logic        long_form;
    logic [7:0]  frame_number;
    logic [7:0]  page_index;
    logic        last_page;
    logic        overrun;
  } page_record_t;

endpackage
