// Behavioural model of the strong LVT clock gate that the clock-gated level's SRAM wrappers instantiate.
module ICGx8DC_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
