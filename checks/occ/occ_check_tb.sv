// Capture-window pulse check of both on-chip clock controllers against the tester sequence.
`timescale 1ps/1ps
module occ_check_tb;

  localparam int SCAN_HALF_PS = 5000;
  localparam int PHASES = 16;
  localparam int SHIFT_PULSES = 6;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #500 core_clk = ~core_clk;
  always #640 mac_clk = ~mac_clk;

  wire core_out;
  wire mac_out;

  urx_occ u_core_occ (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  urx_occ u_mac_occ (
    .clk       (mac_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (mac_out)
  );

  // PULSE MONITOR
  localparam int PH_FUNC = 0;
  localparam int PH_ENTRY = 1;
  localparam int PH_SHIFT = 2;
  localparam int PH_CAPTURE = 3;
  localparam int PH_EXIT = 4;
  int phase = PH_FUNC;

  occ_pulse_monitor #(.HALF_PS(500), .SCAN_HALF_PS(SCAN_HALF_PS)) core_monitor (
    .clk_out (core_out),
    .phase   (phase)
  );

  occ_pulse_monitor #(.HALF_PS(640), .SCAN_HALF_PS(SCAN_HALF_PS)) mac_monitor (
    .clk_out (mac_out),
    .phase   (phase)
  );

  // TESTER SEQUENCE
  task automatic scan_pulses(int count);
    repeat (count) begin
      #(SCAN_HALF_PS) scan_clk = 1'b1;
      #(SCAN_HALF_PS) scan_clk = 1'b0;
    end
  endtask

  initial begin
    int shift_expected;
    #20000;

    // enter test mode with scan_en high and scan_clk parked
    phase = PH_ENTRY;
    scan_en = 1'b1;
    #3000 test_mode = 1'b1;
    #20000;

    for (int index = 0; index < PHASES; index++) begin
      phase = PH_SHIFT;
      core_monitor.shift_rises = 0;
      mac_monitor.shift_rises = 0;
      scan_pulses(SHIFT_PULSES);
      if (core_monitor.shift_rises != SHIFT_PULSES || mac_monitor.shift_rises != SHIFT_PULSES)
        core_monitor.fail($sformatf("shift %0d passed %0d and %0d of %0d scan pulses", index,
                       core_monitor.shift_rises, mac_monitor.shift_rises, SHIFT_PULSES));

      // park, then lower scan_en at a phase that steps across the functional periods
      #(SCAN_HALF_PS);
      #(index * 1280 / PHASES + 37);
      phase = PH_CAPTURE;
      core_monitor.open_window();
      mac_monitor.open_window();
      scan_en = 1'b0;
      #30000;

      // one scan_clk pulse for the hclk and ts domains, never seen by an OCC
      scan_pulses(1);
      #(SCAN_HALF_PS);
      core_monitor.close_window(index);
      mac_monitor.close_window(index);

      phase = PH_SHIFT;
      scan_en = 1'b1;
      #20000;
    end

    // leave test mode and check the functional clock returns cleanly
    phase = PH_EXIT;
    #(SCAN_HALF_PS);
    test_mode = 1'b0;
    #5000 scan_en = 1'b0;
    #20000;
    phase = PH_FUNC;
        #10000;

    if (core_monitor.errors + mac_monitor.errors == 0) $display("OCC PASS: %0d capture windows for each OCC", PHASES);
    else $display("OCC FAIL: %0d errors", core_monitor.errors + mac_monitor.errors);
    $finish;
  end

endmodule

// Pulse widths and counts at one controller's output.
module occ_pulse_monitor #(
  parameter int HALF_PS = 500,
  parameter int SCAN_HALF_PS = 5000
) (
  input wire clk_out,
  input int  phase
);

  localparam int PH_SHIFT = 2;
  localparam int PH_CAPTURE = 3;

  int errors = 0;
  realtime last_rise = -1;
  realtime last_fall = -1;
  int capture_rises = 0;
  realtime capture_first = -1;
  realtime capture_second = -1;
  int shift_rises = 0;

  function automatic void fail(string what);
    errors++;
    $display("OCC FAIL at %0t ps: %m %s", $time, what);
  endfunction

  always @(posedge clk_out) begin
    if (last_fall >= 0 && $realtime - last_fall < HALF_PS - 1)
      fail($sformatf("low for %0.0f ps, less than half a period", $realtime - last_fall));
    last_rise = $realtime;
    if (phase == PH_CAPTURE) begin
      capture_rises++;
      if (capture_rises == 1) capture_first = $realtime;
      if (capture_rises == 2) capture_second = $realtime;
    end
    if (phase == PH_SHIFT) shift_rises++;
  end

  always @(negedge clk_out) begin
    if (last_rise >= 0 && $realtime - last_rise < HALF_PS - 1)
      fail($sformatf("high for %0.0f ps, less than half a period", $realtime - last_rise));
    if (phase == PH_SHIFT && last_rise >= 0 && $realtime - last_rise < SCAN_HALF_PS - 1)
      fail($sformatf("functional-rate pulse (%0.0f ps) during shift", $realtime - last_rise));
    last_fall = $realtime;
  end

  task automatic open_window();
    capture_rises = 0;
    capture_first = -1;
    capture_second = -1;
  endtask

  task automatic close_window(int index);
    if (capture_rises != 2)
      fail($sformatf("%0d pulses in capture window %0d", capture_rises, index));
    else if (capture_second - capture_first > 2 * HALF_PS + 1 || capture_second - capture_first < 2 * HALF_PS - 1)
      fail($sformatf("pulses %0.0f ps apart, not at the functional rate", capture_second - capture_first));
  endtask

endmodule
