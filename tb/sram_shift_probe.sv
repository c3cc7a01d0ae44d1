`timescale 1ns/1ps

// Shift watch on one SRAM macro, bound into every instance of the macro model
module sram_shift_probe (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] contents [256]
);

  logic [63:0] snapshot [256];
  int shift_edges = 0;
  bit snapshot_taken = 0;
  int changed;
  int first_changed;
  string macro_name;

  initial macro_name = $sformatf("%m");

  // The chip shifts when both pins are high, whatever its internal state
  wire shifting = zsr_chip_tb.test_mode === 1'b1 && zsr_chip_tb.scan_en === 1'b1;

  // Failures count with the bench's own, so that the run ends in BENCH FAIL
  function automatic void fail(string message);
    zsr_chip_tb.fail($sformatf("%s: %s", macro_name, message));
  endfunction

  // contents on entering shift
  always @(posedge shifting) begin
    for (int a = 0; a < 256; a++)
      snapshot[a] = contents[a];
    shift_edges = 0;
    snapshot_taken = 1;
  end

  // every macro clock edge in shift
  always @(posedge clk) begin
    if (shifting) begin
      shift_edges++;
      if (enable !== 1'b0)
        fail($sformatf("A_MEN is %b in shift, A_WEN %b, A_ADDR %0d, shift edge %0d", enable, write, address,
                       shift_edges));
    end
  end

  // contents on leaving shift
  // A start from all ones makes the pins fall at time zero, with no shift and no snapshot before.
  always @(negedge shifting) begin
    if (snapshot_taken) begin
      snapshot_taken = 0;
      changed = 0;
      first_changed = -1;
      for (int a = 0; a < 256; a++) begin
        if (contents[a] !== snapshot[a]) begin
          changed++;
          if (first_changed < 0)
            first_changed = a;
        end
      end
      if (shift_edges == 0)
        fail("no macro clock edge in shift");
      else if (changed != 0)
        fail($sformatf("%0d words changed in %0d shift edges, first at address %0d: %h, was %h", changed,
                       shift_edges, first_changed, contents[first_changed], snapshot[first_changed]));
      else
        $display("%s: %0d shift edges with A_MEN low, all 256 words unchanged", macro_name, shift_edges);
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_shift_probe u_shift_probe (
  .clk      (A_CLK),
  .enable   (A_MEN),
  .write    (A_WEN),
  .address  (A_ADDR),
  .contents (i_SRAM_1P_behavioral_bm_bist.memory)
);
