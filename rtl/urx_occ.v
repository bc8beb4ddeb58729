// On-chip clock controller that turns each fall of scan_en into two functional-rate pulses.
module urx_occ (
  input  wire clk,        // functional clock, free running
  input  wire scan_clk,
  input  wire test_mode,
  input  wire scan_en,
  output wire clk_out
);

  wire test_sync;
  wire scan_en_sync;
  wire capture_start;
  wire gated_clk;
  wire functional_select;

  reg  test_hold_q;
  reg  scan_en_last_q;
  reg  second_pulse_q;
  reg  gate_enable_q;
  reg  scan_select_q;

  // INPUT SYNCHRONISERS
  urx_sync u_test_sync (
    .clk (clk),
    .d   (test_mode),
    .q   (test_sync)
  );

  urx_sync u_scan_en_sync (
    .clk (clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // GATE AND SELECT CONTROL
  // The controller has no reset because its own output clocks the domain's reset synchroniser.
  // Every flop is a function of the two synchronised inputs, so it settles within four cycles.
  assign capture_start = test_hold_q & scan_en_last_q & ~scan_en_sync;

  always @(posedge clk) begin
    test_hold_q    <= test_sync;
    scan_en_last_q <= scan_en_sync;
    second_pulse_q <= capture_start;
  end

  // A rise of test_mode closes the gate one cycle before the select moves, and a fall moves the
  // select one cycle before the gate opens, so the mux never switches under a live clock.
  always @(posedge clk) begin
    gate_enable_q <= (~test_sync & ~test_hold_q) | capture_start | second_pulse_q;
    scan_select_q <= test_hold_q & scan_en_sync;
  end

  // FUNCTIONAL CLOCK GATE
  // SE stays low: with SE on scan_en the gate would run free during shift, and the change to
  // capture could then cut a runt pulse.
  urx_icg u_clock_gate (
    .clk     (clk),
    .en      (gate_enable_q),
    .test_en (1'b0),
    .gclk    (gated_clk)
  );

  // CLOCK SELECT
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_select_q),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_clock_select (
    .A1 (gated_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_select_q),
    .Y  (clk_out)
  );

endmodule
