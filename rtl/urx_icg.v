// Integrated clock gate around the kit's latch-based gate cell.
module urx_icg #(
  parameter integer DRIVE = 1  // drive strength of the gate cell; 1 or, in belel_urx_c64_cg, 8
) (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

`ifdef URX_CLOCK_GATING
  // A gate that stands in for the last tree buffer of an SRAM clock pin drives 25 fF of pin and its wire, which
  // the x1 cell would give a rise slew of about 270 ps at the slow corner.
  generate
    if (DRIVE == 8) begin : g_cell
      ICGx8DC_ASAP7_75t_L u_gate (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
      );
    end else begin : g_cell
      ICGx1_ASAP7_75t_L u_gate (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
      );
    end
  endgenerate
`else
  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );
`endif

endmodule
