// The page writer's promises to the scanner: a page that stays full keeps its record, and a full
// page empties only on a release. Every input is free but the release, which the scanner gives
// only for a full page.
module page_writer_proof
  import zsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      fifo_empty,
  input  logic [FIFO_WORD_BITS-1:0] fifo_word,
  input  logic                      link_restart,
  input  logic [11:0]               threshold,
  input  logic [7:0]                frame_pages,
  input  logic                      send_empty,
  input  logic                      long_form,
  input  logic [1:0]                page_release
);

  logic                 clock_enable;
  logic                 fifo_read;
  logic                 config_write;
  logic [3:0]           config_address;
  logic [15:0]          config_data;
  logic                 page_write;
  logic                 page_write_select;
  logic [7:0]           page_write_address;
  logic [WORD_BITS-1:0] page_write_data;
  logic [1:0]           page_full;
  page_record_t [1:0]   page_record;
  logic                 link_hold;

  page_writer u_page_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .clock_enable       (clock_enable),
    .fifo_empty         (fifo_empty),
    .fifo_word          (fifo_word),
    .fifo_read          (fifo_read),
    .link_restart       (link_restart),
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

  // the edge before
  logic               started = 1'b0;
  logic               reset_before;
  logic [1:0]         full_before;
  logic [1:0]         release_before;
  page_record_t [1:0] record_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    full_before <= page_full;
    release_before <= page_release;
    record_before <= page_record;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    for (int p = 0; p < 2; p++) begin
      assume (!page_release[p] || page_full[p]);
    end
    if (started && rst_n && !reset_before) begin
      for (int p = 0; p < 2; p++) begin
        if (full_before[p] && page_full[p]) begin
          assert (page_record[p] == record_before[p]);
        end
        if (full_before[p] && !page_full[p]) begin
          assert (release_before[p]);
        end
      end
    end
  end

endmodule
