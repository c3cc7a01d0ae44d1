// Link FIFO: eight words from the link clock to the core clock. The pointers cross in
// Gray code through two-flop synchronizers on the ungated roots, while the words and
// pointers themselves sit on the units' gated clocks. The read side delivers the word
// at the read pointer without a register, because it is stable for as long as the
// FIFO is not empty. A write when full is dropped.
module link_fifo
  import zsr_pkg::*;
(
  input  logic                      write_clk,
  input  logic                      write_root_clk,
  input  logic                      write_rst_n,
  input  logic                      write,
  input  logic [FIFO_WORD_BITS-1:0] write_word,
  output logic                      full,
  input  logic                      read_clk,
  input  logic                      read_root_clk,
  input  logic                      read_rst_n,
  input  logic                      read,
  output logic [FIFO_WORD_BITS-1:0] read_word,
  output logic                      empty
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [FIFO_WORD_BITS-1:0] words [DEPTH];

  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;

  logic                    read_accept;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  // write side
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write_accept = write && !full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      words[write_binary[ADDRESS_BITS-1:0]] <= write_word;
    end
  end

  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (write_root_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side
  assign empty = read_gray == write_gray_synced;
  assign read_accept = read && !empty;
  assign read_binary_next = read_binary + 1'b1;
  assign read_word = words[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  synchronizer #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_root_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // read check
  read_when_not_empty: assert property (@(posedge read_clk) disable iff (!read_rst_n) read |-> !empty);

endmodule
