// Input pages, three macros each, with a write port and a read port
module input_bank
  import zsr_pkg::*;
(
  input  logic                      macro_clk,
  input  logic                      data_clk,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic                      write_select,
  input  logic [7:0]                write_address,
  input  logic [WORD_BITS-1:0]      write_data,
  input  logic                      read,
  input  logic                      read_select,
  input  logic [7:0]                read_address,
  output logic [1:0][WORD_BITS-1:0] read_data
);

  logic [1:0]      page_write;
  logic [1:0]      page_enable;
  logic [1:0][7:0] page_address;

  // The page owners never address one page from both ports at once, so the write port wins.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_write[p] = write && write_select == 1'(p);
      page_enable[p] = page_write[p] || (read && read_select == 1'(p));
      page_address[p] = page_write[p] ? write_address : read_address;
    end
  end

  // page 0
  sram_256x64 u_page0_sram0 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[0]),
    .write      (page_write[0]),
    .address    (page_address[0]),
    .write_data (write_data[63:0]),
    .read_data  (read_data[0][63:0])
  );

  sram_256x64 u_page0_sram1 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[0]),
    .write      (page_write[0]),
    .address    (page_address[0]),
    .write_data (write_data[127:64]),
    .read_data  (read_data[0][127:64])
  );

  sram_256x64 u_page0_sram2 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[0]),
    .write      (page_write[0]),
    .address    (page_address[0]),
    .write_data (write_data[191:128]),
    .read_data  (read_data[0][191:128])
  );

  // page 1
  sram_256x64 u_page1_sram0 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[1]),
    .write      (page_write[1]),
    .address    (page_address[1]),
    .write_data (write_data[63:0]),
    .read_data  (read_data[1][63:0])
  );

  sram_256x64 u_page1_sram1 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[1]),
    .write      (page_write[1]),
    .address    (page_address[1]),
    .write_data (write_data[127:64]),
    .read_data  (read_data[1][127:64])
  );

  sram_256x64 u_page1_sram2 (
    .macro_clk  (macro_clk),
    .data_clk   (data_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (page_enable[1]),
    .write      (page_write[1]),
    .address    (page_address[1]),
    .write_data (write_data[191:128]),
    .read_data  (read_data[1][191:128])
  );

endmodule
