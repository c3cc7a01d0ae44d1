// Output clock at half the core clock and its launch phase
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic out_clk,
  output logic out_phase
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
    end else begin
      out_clk <= !out_clk;
    end
  end

  assign out_phase = !out_clk;

endmodule
