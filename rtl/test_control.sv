// Shift phase counter and scan group enables
module test_control (
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_enable
);

  logic [1:0] phase;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (test_mode && scan_en) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  // group enables
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = test_mode && (!scan_en || phase == 2'(g));
    end
  end

endmodule
