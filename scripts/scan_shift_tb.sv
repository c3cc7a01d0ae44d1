`timescale 1ns/10ps

// Shift of known patterns through the sixteen scan chains of the chip netlist. Group g shifts on
// every fourth test_clk edge, starting with the g-th edge after scan_en rises; each chain's length
// comes from the scan description as +length_N=L.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int EXTRA_SHIFTS = 48;
  localparam real TEST_PERIOD = 10.0;

  // pins
  logic core_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic link_clk = 1'b0;
  logic link_frame = 1'b0;
  logic [23:0] link_data = 24'h000000;
  logic host_ready = 1'b0;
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

  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  int length [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][$];
  logic [15:0] held;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unstable;
  int failures;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", n), length[n]) || length[n] < 1) begin
        $fatal(1, "no length for chain %0d", n);
      end
      if (length[n] > longest) begin
        longest = length[n];
      end
    end
    shifts = longest + EXTRA_SHIFTS;
    for (int n = 0; n < CHAINS; n++) begin
      for (int k = 0; k < shifts; k++) begin
        pattern[n].push_back($urandom(seed * 1000 + n * shifts + k) % 2);
      end
    end

    // The phase counter clears while scan_en is low, so no reset is needed.
    test_mode = 1'b1;
    repeat (4) @(negedge test_clk);
    scan_en = 1'b1;

    // Inputs change and outputs are read at the falling edges, halfway between shifts.
    unstable = 0;
    held = out_data;
    for (int step = 0; step < GROUPS * shifts; step++) begin
      int g;
      int k;
      g = step % GROUPS;
      k = step / GROUPS;
      for (int c = 0; c < GROUPS; c++) begin
        link_data[GROUPS * g + c] = pattern[GROUPS * g + c][k];
      end
      @(posedge test_clk);
      @(negedge test_clk);
      for (int n = 0; n < CHAINS; n++) begin
        if (n / GROUPS == g) begin
          if (k >= length[n] - 1) begin
            compared[n]++;
            if (out_data[n] !== pattern[n][k - length[n] + 1]) begin
              mismatches[n]++;
              if (mismatches[n] <= 3) begin
                $display("chain %0d shift %0d: out_data[%0d] is %b, expected %b", n, k + 1, n, out_data[n],
                         pattern[n][k - length[n] + 1]);
              end
            end
          end
        end else if (out_data[n] !== held[n]) begin
          unstable++;
          if (unstable <= 3) begin
            $display("out_data[%0d] of group %0d changed on an edge of group %0d", n, n / GROUPS, g);
          end
        end
      end
      held = out_data;
    end

    failures = unstable;
    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %2d group %0d length %3d: %3d bits compared, %0d wrong", n, n / GROUPS, length[n], compared[n],
               mismatches[n]);
      if (mismatches[n] > 0 || compared[n] != shifts - length[n] + 1) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("scan shift failed: %0d chains wrong, %0d changes outside a group's phase", failures - unstable, unstable);
    end else begin
      $display("scan shift passed: %0d chains, %0d test_clk edges", CHAINS, GROUPS * shifts);
    end
    $finish;
  end

endmodule
