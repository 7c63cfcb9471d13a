// Scan clock mux at the root of a clock tree.
module clock_mux_scan (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // The kit has no clock mux, so an AO22 with an inverted select stands in
  INVx2_ASAP7_75t_SL u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .Y  (clk_out),
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode)
  );

endmodule
