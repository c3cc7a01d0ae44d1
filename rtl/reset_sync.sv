// Reset synchronizer, asserted at once and released on clk
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic synced;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // In test modes the stages are bypassed so that the pin resets the domain directly. The bypass is
  // a kit mux, because synthesis otherwise folds the raw reset into the released one and the domain
  // reset then glitches with it.
  sg13g2_mux2_1 u_bypass (
    .A0 (synced),
    .A1 (arst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
