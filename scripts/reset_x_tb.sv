`timescale 1ns/10ps

// Four-state start of the chip netlist: from unknown state, with every clock running and rst_n low
// for its minimum of 100 ns, no control output may be unknown once rst_n has risen.
module reset_x_tb;

  localparam real CORE_PERIOD = 7.299;
  localparam real LINK_PERIOD = 10.0;
  localparam real TEST_PERIOD = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real WATCH_LENGTH = 3000.0;

  // pins
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic link_clk = 1'b0;
  logic link_frame = 1'b0;
  logic [23:0] link_data = 24'h000000;
  logic host_ready = 1'b1;
  wire link_hold;
  wire out_clk;
  wire out_valid;
  wire [15:0] out_data;

  zsr_chip dut (
    .core_clk(core_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .link_clk(link_clk),
    .link_frame(link_frame),
    .link_data(link_data),
    .link_hold(link_hold),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_data(out_data),
    .host_ready(host_ready)
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LINK_PERIOD / 2) link_clk = !link_clk;
  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  int samples;
  int unknown_link_hold;
  int unknown_out_valid;
  int unknown_out_clk;
  real first_unknown;
  int out_clk_edges;

  always @(out_clk) begin
    if (rst_n) out_clk_edges++;
  end

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    samples = 0;
    first_unknown = -1.0;

    // Each output is read at every core and link edge while the watch lasts.
    while ($realtime < RESET_LENGTH + WATCH_LENGTH) begin
      @(core_clk or link_clk);
      #0.1;
      samples++;
      if ($isunknown(link_hold)) unknown_link_hold++;
      if ($isunknown(out_valid)) unknown_out_valid++;
      if ($isunknown(out_clk)) unknown_out_clk++;
      if (first_unknown < 0.0 && $isunknown({link_hold, out_valid, out_clk})) begin
        first_unknown = $realtime;
      end
    end

    $display("%0d samples after reset: link_hold unknown %0d, out_valid unknown %0d, out_clk unknown %0d",
             samples, unknown_link_hold, unknown_out_valid, unknown_out_clk);
    if (unknown_link_hold + unknown_out_valid + unknown_out_clk > 0) begin
      $error("a control output is unknown after reset, first at %.1f ns", first_unknown);
    end else begin
      $display("reset check passed: link_hold %b, out_valid %b, out_clk %0d edges", link_hold, out_valid, out_clk_edges);
    end
    $finish;
  end

endmodule
