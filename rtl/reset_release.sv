// Low while its reset is held and until the first clock edge after it
module reset_release (
  input  logic clk,
  input  logic rst_n,
  output logic released
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

endmodule
