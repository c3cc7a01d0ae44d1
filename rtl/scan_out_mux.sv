// Output pin selection between function and scan chain end
module scan_out_mux (
  input  logic functional,
  input  logic scan,
  input  logic test_mode,
  output logic y
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode),
    .X  (y)
  );

endmodule
