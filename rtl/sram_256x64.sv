// One 256 x 64 macro with its read data register
module sram_256x64 (
  input  logic        macro_clk,
  input  logic        data_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access;
  logic [63:0] macro_out;

  // Random scan data must start no access in shift, so the enable is held low there.
  assign access = enable && !(test_mode && scan_en);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data register
  // A_DOUT holds the last read word until the next read, so the register simply follows it on
  // every edge of the reader's clock and needs no load enable.
  always_ff @(posedge data_clk) begin
    read_data <= macro_out;
  end

endmodule
