// Page writer and scanner on their unit clock gates, as zsr_core joins them, with every other
// neighbour of the two units left as a free input
module scanner_harness
  import zsr_pkg::*;
#(
  localparam int GROUP_BITS = $clog2(PAGE_COUNTERS / SCAN_WIDTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               fifo_read_rst_n,
  input  logic                               test_mode,
  input  logic                               test_enable,
  input  logic                               fifo_empty,
  input  logic [FIFO_WORD_BITS-1:0]          fifo_word,
  input  logic [11:0]                        threshold,
  input  logic [7:0]                         frame_pages,
  input  logic                               send_empty,
  input  logic                               long_form,
  input  logic [1:0][WORD_BITS-1:0]          read_data,
  input  logic [1:0]                         output_open,
  input  logic [7:0]                         output_room,
  output logic                               fifo_read,
  output logic                               config_write,
  output logic [3:0]                         config_address,
  output logic [15:0]                        config_data,
  output logic                               page_write,
  output logic                               page_write_select,
  output logic [7:0]                         page_write_address,
  output logic [WORD_BITS-1:0]               page_write_data,
  output logic                               link_hold,
  output logic [1:0]                         page_full,
  output page_record_t [1:0]                 page_record,
  output logic [1:0]                         page_release,
  output logic                               read,
  output logic                               read_select,
  output logic [7:0]                         read_address,
  output logic                               group_valid,
  output logic                               group_end,
  output logic                               group_cont,
  output logic [GROUP_BITS-1:0]              group_address,
  output logic [SCAN_WIDTH-1:0]              group_hits,
  output logic [SCAN_WIDTH*COUNTER_BITS-1:0] group_counters,
  output page_record_t                       group_record,
  output logic [15:0]                        scan_cycles
);

  logic page_writer_clk;
  logic scanner_clk;
  logic page_writer_enable;
  logic scanner_enable;
  logic page_writer_released;
  logic fifo_read_released;
  logic scanner_released;

  // unit clock gates
  clock_gate u_page_writer_gate (
    .clk         (clk),
    .enable      ((page_writer_enable || !page_writer_released || !fifo_read_released) && !test_mode),
    .test_enable (test_enable),
    .gated_clk   (page_writer_clk)
  );

  clock_gate u_scanner_gate (
    .clk         (clk),
    .enable      ((scanner_enable || !scanner_released) && !test_mode),
    .test_enable (test_enable),
    .gated_clk   (scanner_clk)
  );

  reset_release u_page_writer_release (
    .clk      (page_writer_clk),
    .rst_n    (rst_n),
    .released (page_writer_released)
  );

  reset_release u_fifo_read_release (
    .clk      (page_writer_clk),
    .rst_n    (fifo_read_rst_n),
    .released (fifo_read_released)
  );

  reset_release u_scanner_release (
    .clk      (scanner_clk),
    .rst_n    (rst_n),
    .released (scanner_released)
  );

  // units
  page_writer u_page_writer (
    .clk                (page_writer_clk),
    .rst_n              (rst_n),
    .clock_enable       (page_writer_enable),
    .fifo_empty         (fifo_empty),
    .fifo_word          (fifo_word),
    .fifo_read          (fifo_read),
    .link_restart       (!fifo_read_released),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .threshold          (threshold),
    .frame_pages        (frame_pages),
    .send_empty         (send_empty),
    .long_form          (long_form),
    .page_write         (page_write),
    .page_write_select  (page_write_select),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .page_full          (page_full),
    .page_record        (page_record),
    .page_release       (page_release),
    .link_hold          (link_hold)
  );

  scanner u_scanner (
    .clk            (scanner_clk),
    .rst_n          (rst_n),
    .clock_enable   (scanner_enable),
    .page_full      (page_full),
    .page_record    (page_record),
    .page_release   (page_release),
    .read           (read),
    .read_select    (read_select),
    .read_address   (read_address),
    .read_data      (read_data),
    .output_open    (output_open),
    .output_room    (output_room),
    .group_valid    (group_valid),
    .group_end      (group_end),
    .group_cont     (group_cont),
    .group_address  (group_address),
    .group_hits     (group_hits),
    .group_counters (group_counters),
    .group_record   (group_record),
    .scan_cycles    (scan_cycles)
  );

endmodule
