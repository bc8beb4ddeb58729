// Test clock mux that hands a domain to scan_clk whenever test_mode is high.
module urx_clock_mux (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  output wire clk_out
);

  wire functional_select;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  // Y = A1 & A2 | B1 & B2, the kit has no plain 2:1 mux
  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
