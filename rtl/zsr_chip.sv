// Chip top: pad ring and core
module zsr_chip (
  input  logic        core_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_frame,
  input  logic [23:0] link_data,
  input  logic        host_ready,
  output wire         link_hold,
  output wire         out_clk,
  output wire         out_valid,
  output wire  [15:0] out_data
);

  logic        core_core_clk;
  logic        core_test_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_link_clk;
  logic        core_link_frame;
  logic [23:0] core_link_data;
  logic        core_host_ready;
  logic        core_link_hold;
  logic        core_out_clk;
  logic        core_out_valid;
  logic [15:0] core_out_data;

  // input pads
  sg13g2_IOPadIn pad_core_clk (
    .pad   (core_clk),
    .p2c   (core_core_clk)
  );

  sg13g2_IOPadIn pad_test_clk (
    .pad   (test_clk),
    .p2c   (core_test_clk)
  );

  sg13g2_IOPadIn pad_rst_n (
    .pad   (rst_n),
    .p2c   (core_rst_n)
  );

  sg13g2_IOPadIn pad_test_mode (
    .pad   (test_mode),
    .p2c   (core_test_mode)
  );

  sg13g2_IOPadIn pad_scan_en (
    .pad   (scan_en),
    .p2c   (core_scan_en)
  );

  sg13g2_IOPadIn pad_link_clk (
    .pad   (link_clk),
    .p2c   (core_link_clk)
  );

  sg13g2_IOPadIn pad_link_frame (
    .pad   (link_frame),
    .p2c   (core_link_frame)
  );

  sg13g2_IOPadIn pad_link_data_0 (
    .pad   (link_data[0]),
    .p2c   (core_link_data[0])
  );

  sg13g2_IOPadIn pad_link_data_1 (
    .pad   (link_data[1]),
    .p2c   (core_link_data[1])
  );

  sg13g2_IOPadIn pad_link_data_2 (
    .pad   (link_data[2]),
    .p2c   (core_link_data[2])
  );

  sg13g2_IOPadIn pad_link_data_3 (
    .pad   (link_data[3]),
    .p2c   (core_link_data[3])
  );

  sg13g2_IOPadIn pad_link_data_4 (
    .pad   (link_data[4]),
    .p2c   (core_link_data[4])
  );

  sg13g2_IOPadIn pad_link_data_5 (
    .pad   (link_data[5]),
    .p2c   (core_link_data[5])
  );

  sg13g2_IOPadIn pad_link_data_6 (
    .pad   (link_data[6]),
    .p2c   (core_link_data[6])
  );

  sg13g2_IOPadIn pad_link_data_7 (
    .pad   (link_data[7]),
    .p2c   (core_link_data[7])
  );

  sg13g2_IOPadIn pad_link_data_8 (
    .pad   (link_data[8]),
    .p2c   (core_link_data[8])
  );

  sg13g2_IOPadIn pad_link_data_9 (
    .pad   (link_data[9]),
    .p2c   (core_link_data[9])
  );

  sg13g2_IOPadIn pad_link_data_10 (
    .pad   (link_data[10]),
    .p2c   (core_link_data[10])
  );

  sg13g2_IOPadIn pad_link_data_11 (
    .pad   (link_data[11]),
    .p2c   (core_link_data[11])
  );

  sg13g2_IOPadIn pad_link_data_12 (
    .pad   (link_data[12]),
    .p2c   (core_link_data[12])
  );

  sg13g2_IOPadIn pad_link_data_13 (
    .pad   (link_data[13]),
    .p2c   (core_link_data[13])
  );

  sg13g2_IOPadIn pad_link_data_14 (
    .pad   (link_data[14]),
    .p2c   (core_link_data[14])
  );

  sg13g2_IOPadIn pad_link_data_15 (
    .pad   (link_data[15]),
    .p2c   (core_link_data[15])
  );

  sg13g2_IOPadIn pad_link_data_16 (
    .pad   (link_data[16]),
    .p2c   (core_link_data[16])
  );

  sg13g2_IOPadIn pad_link_data_17 (
    .pad   (link_data[17]),
    .p2c   (core_link_data[17])
  );

  sg13g2_IOPadIn pad_link_data_18 (
    .pad   (link_data[18]),
    .p2c   (core_link_data[18])
  );

  sg13g2_IOPadIn pad_link_data_19 (
    .pad   (link_data[19]),
    .p2c   (core_link_data[19])
  );

  sg13g2_IOPadIn pad_link_data_20 (
    .pad   (link_data[20]),
    .p2c   (core_link_data[20])
  );

  sg13g2_IOPadIn pad_link_data_21 (
    .pad   (link_data[21]),
    .p2c   (core_link_data[21])
  );

  sg13g2_IOPadIn pad_link_data_22 (
    .pad   (link_data[22]),
    .p2c   (core_link_data[22])
  );

  sg13g2_IOPadIn pad_link_data_23 (
    .pad   (link_data[23]),
    .p2c   (core_link_data[23])
  );

  sg13g2_IOPadIn pad_host_ready (
    .pad   (host_ready),
    .p2c   (core_host_ready)
  );

  // output pads
  sg13g2_IOPadOut16mA pad_link_hold (
    .pad   (link_hold),
    .c2p   (core_link_hold)
  );

  sg13g2_IOPadOut16mA pad_out_clk (
    .pad   (out_clk),
    .c2p   (core_out_clk)
  );

  sg13g2_IOPadOut16mA pad_out_valid (
    .pad   (out_valid),
    .c2p   (core_out_valid)
  );

  sg13g2_IOPadOut16mA pad_out_data_0 (
    .pad   (out_data[0]),
    .c2p   (core_out_data[0])
  );

  sg13g2_IOPadOut16mA pad_out_data_1 (
    .pad   (out_data[1]),
    .c2p   (core_out_data[1])
  );

  sg13g2_IOPadOut16mA pad_out_data_2 (
    .pad   (out_data[2]),
    .c2p   (core_out_data[2])
  );

  sg13g2_IOPadOut16mA pad_out_data_3 (
    .pad   (out_data[3]),
    .c2p   (core_out_data[3])
  );

  sg13g2_IOPadOut16mA pad_out_data_4 (
    .pad   (out_data[4]),
    .c2p   (core_out_data[4])
  );

  sg13g2_IOPadOut16mA pad_out_data_5 (
    .pad   (out_data[5]),
    .c2p   (core_out_data[5])
  );

  sg13g2_IOPadOut16mA pad_out_data_6 (
    .pad   (out_data[6]),
    .c2p   (core_out_data[6])
  );

  sg13g2_IOPadOut16mA pad_out_data_7 (
    .pad   (out_data[7]),
    .c2p   (core_out_data[7])
  );

  sg13g2_IOPadOut16mA pad_out_data_8 (
    .pad   (out_data[8]),
    .c2p   (core_out_data[8])
  );

  sg13g2_IOPadOut16mA pad_out_data_9 (
    .pad   (out_data[9]),
    .c2p   (core_out_data[9])
  );

  sg13g2_IOPadOut16mA pad_out_data_10 (
    .pad   (out_data[10]),
    .c2p   (core_out_data[10])
  );

  sg13g2_IOPadOut16mA pad_out_data_11 (
    .pad   (out_data[11]),
    .c2p   (core_out_data[11])
  );

  sg13g2_IOPadOut16mA pad_out_data_12 (
    .pad   (out_data[12]),
    .c2p   (core_out_data[12])
  );

  sg13g2_IOPadOut16mA pad_out_data_13 (
    .pad   (out_data[13]),
    .c2p   (core_out_data[13])
  );

  sg13g2_IOPadOut16mA pad_out_data_14 (
    .pad   (out_data[14]),
    .c2p   (core_out_data[14])
  );

  sg13g2_IOPadOut16mA pad_out_data_15 (
    .pad   (out_data[15]),
    .c2p   (core_out_data[15])
  );

  // Pad supply pins stay open here because the layout joins the pad ring rails.
  // north supplies
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();

  // west supplies
  (* keep *) sg13g2_IOPadVdd pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();

  // south supplies
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();

  // east supplies
  (* keep *) sg13g2_IOPadVdd pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();

  zsr_core u_core (
    .core_clk   (core_core_clk),
    .test_clk   (core_test_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .link_clk   (core_link_clk),
    .link_frame (core_link_frame),
    .link_data  (core_link_data),
    .host_ready (core_host_ready),
    .link_hold  (core_link_hold),
    .out_clk    (core_out_clk),
    .out_valid  (core_out_valid),
    .out_data   (core_out_data)
  );

endmodule
