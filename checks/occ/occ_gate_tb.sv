`timescale 1ns/1ps

module occ_gate_tb;

  localparam int TAPS = 96;
  localparam int WINDOWS = 12;
  localparam int SHIFT_PULSES = 4;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime PARK = 20.0;
  localparam realtime CORE_HALF = 0.5;
  localparam realtime MAC_HALF = 0.64;
  localparam realtime TOLERANCE = 0.001;
  localparam realtime PHASE_STEP = 0.101;
  localparam int REPORTS = 3;              // failure lines printed for each tap

  // CLOCKS
  reg core_clk = 1'b0;
  reg mac_clk = 1'b0;
  reg hclk = 1'b0;
  reg ts_clk = 1'b0;
  reg scan_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MAC_HALF) mac_clk = ~mac_clk;
  always #2.0 hclk = ~hclk;
  always #48.828 ts_clk = ~ts_clk;

  // DESIGN
  reg  test_mode = 1'b0;
  reg  scan_en = 1'b0;
  wire [11:0] scan_out;

  wire         map_ready;
  wire         rsm_valid;
  wire [127:0] rsm_data;
  wire [31:0]  rsm_desc;
  wire         ahb_readyout;
  wire [31:0]  ahb_rdata;
  wire         ahb_resp;

  belel_urx dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b0),
    .mac_clk      (mac_clk),
    .mac_rst_n    (1'b0),
    .mac_rx_valid (1'b0),
    .mac_rx_sop   (1'b0),
    .mac_rx_eop   (1'b0),
    .mac_rx_empty (4'd0),
    .mac_rx_error (1'b0),
    .mac_rx_data  (128'd0),
    .map_valid    (1'b0),
    .map_data     (64'd0),
    .map_ready    (map_ready),
    .rsm_valid    (rsm_valid),
    .rsm_data     (rsm_data),
    .rsm_desc     (rsm_desc),
    .rsm_ready    (1'b0),
    .hclk         (hclk),
    .hresetn      (1'b0),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .ts_clk       (ts_clk),
    .ts_rst_n     (1'b0),
    .ts_value     (32'd0),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // COUNTED PINS
  // The pin list and the module that reaches them are written from the netlist before the run. The enables of
  // the clock gates in front of counted pins are held inside the cells, at 0 in shift and at 1 otherwise, so
  // that in capture they stand for enables that the scan load has set, and in shift only SE opens them.
  wire [TAPS-1:0] tap_clock;

  occ_gate_taps #(.TAPS(TAPS)) taps (
    .clock (tap_clock)
  );

  int      tap_count = 0;
  string   tap_name [TAPS];
  string   tap_domain [TAPS];
  realtime tap_half [TAPS];
  bit      tap_gated [TAPS];

  initial begin
    string path;
    int handle;
    int index;
    string domain;
    string name;
    string leaf;
    int gates;

    if (!$value$plusargs("taps=%s", path)) begin
      $display("OCC-GATE FAIL: no +taps=FILE");
      $error("no pin table");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("OCC-GATE FAIL: cannot open %s", path);
      $error("no pin table");
      $finish;
    end
    while ($fscanf(handle, "%d %s %s %s %d", index, domain, name, leaf, gates) == 5) begin
      if (index != tap_count || index >= TAPS || !(domain inside {"core", "mac"})) begin
        $display("OCC-GATE FAIL: bad pin table line %0d (%s %s)", index, domain, name);
        $error("bad pin table");
        $finish;
      end
      tap_name[index] = name;
      tap_domain[index] = domain;
      tap_half[index] = domain == "core" ? CORE_HALF : MAC_HALF;
      tap_gated[index] = gates > 0;
      tap_count++;
    end
    $fclose(handle);
  end

  // TESTER PHASES
  typedef enum {SETTLE, FUNCTIONAL, ENTRY, SHIFT, CAPTURE, EXIT} phase_type;
  phase_type phase = SETTLE;
  int window = -1;
  int shift_given = 0;

  // MONITOR
  logic    last_value [TAPS];
  realtime last_rise [TAPS];
  realtime last_fall [TAPS];
  realtime narrowest_high [TAPS];
  realtime narrowest_low [TAPS];
  int      errors [TAPS];
  int      shift_rises [TAPS];
  int      shift_total [TAPS];
  int      window_rises [TAPS];
  realtime window_first [TAPS];
  realtime window_second [TAPS];
  realtime spacing_least [TAPS];
  realtime spacing_most [TAPS];
  int      good_windows [TAPS];
  int      exit_rises [TAPS];

  function automatic void fail(int tap, string what);
    errors[tap]++;
    if (errors[tap] <= REPORTS)
      $display("OCC-GATE FAIL: %s %s: %s (at %0.3f ns)", tap_domain[tap], tap_name[tap], what, $realtime);
  endfunction

  function automatic void start_watch(int tap);
    last_value[tap] = tap_clock[tap];
    last_rise[tap] = -1.0;
    last_fall[tap] = -1.0;
    narrowest_high[tap] = 1.0e9;
    narrowest_low[tap] = 1.0e9;
    errors[tap] = 0;
    shift_total[tap] = 0;
    good_windows[tap] = 0;
    spacing_least[tap] = 1.0e9;
    spacing_most[tap] = 0.0;
    exit_rises[tap] = 0;
    if ($isunknown(tap_clock[tap])) fail(tap, "unknown clock value once the controllers have settled");
  endfunction

  function automatic void watch(int tap);
    logic value;
    realtime high;
    realtime low;
    if (tap >= tap_count || phase == SETTLE) return;
    value = tap_clock[tap];
    if ($isunknown(value)) begin
      fail(tap, $sformatf("unknown clock value %b", value));
      last_value[tap] = value;
      return;
    end
    if (value === last_value[tap]) return;
    last_value[tap] = value;

    if (value) begin
      if (last_fall[tap] >= 0.0) begin
        low = $realtime - last_fall[tap];
        if (low < narrowest_low[tap]) narrowest_low[tap] = low;
        if (low < tap_half[tap] - TOLERANCE) fail(tap, $sformatf("low for %0.0f ps, less than half a period", low * 1000.0));
      end
      last_rise[tap] = $realtime;
      if (phase == SHIFT) shift_rises[tap]++;
      if (phase == CAPTURE) begin
        window_rises[tap]++;
        if (window_rises[tap] == 1) window_first[tap] = $realtime;
        if (window_rises[tap] == 2) window_second[tap] = $realtime;
      end
      if (phase == EXIT) exit_rises[tap]++;
    end else begin
      if (last_rise[tap] >= 0.0) begin
        high = $realtime - last_rise[tap];
        if (high < narrowest_high[tap]) narrowest_high[tap] = high;
        if (high < tap_half[tap] - TOLERANCE) fail(tap, $sformatf("high for %0.0f ps, less than half a period", high * 1000.0));
        if (phase == SHIFT && high < SCAN_HALF - TOLERANCE)
          fail(tap, $sformatf("functional-rate pulse of %0.0f ps during shift %0d", high * 1000.0, window + 1));
      end
      last_fall[tap] = $realtime;
    end
  endfunction

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_watch
    always @(tap_clock[tap]) watch(tap);
  end

  // WINDOW BOOKKEEPING
  task automatic open_shift();
    taps.hold_enables(1'b0);
    phase = SHIFT;
    shift_given = 0;
    for (int tap = 0; tap < tap_count; tap++) shift_rises[tap] = 0;
  endtask

  task automatic close_shift();
    for (int tap = 0; tap < tap_count; tap++) begin
      shift_total[tap] += shift_rises[tap];
      if (shift_rises[tap] != shift_given)
        fail(tap, $sformatf("%0d rising edges in shift %0d, which had %0d scan_clk pulses", shift_rises[tap], window + 1,
          shift_given));
    end
  endtask

  task automatic open_window();
    taps.hold_enables(1'b1);
    phase = CAPTURE;
    for (int tap = 0; tap < tap_count; tap++) begin
      window_rises[tap] = 0;
      window_first[tap] = -1.0;
      window_second[tap] = -1.0;
    end
  endtask

  task automatic close_window();
    realtime spacing;
    for (int tap = 0; tap < tap_count; tap++) begin
      spacing = window_second[tap] - window_first[tap];
      if (window_rises[tap] != 2) fail(tap, $sformatf("%0d pulses in capture window %0d", window_rises[tap], window));
      else if (spacing < 2.0 * tap_half[tap] - TOLERANCE || spacing > 2.0 * tap_half[tap] + TOLERANCE)
        fail(tap, $sformatf("capture pulses %0.0f ps apart in window %0d", spacing * 1000.0, window));
      else good_windows[tap]++;
      if (window_rises[tap] == 2) begin
        if (spacing < spacing_least[tap]) spacing_least[tap] = spacing;
        if (spacing > spacing_most[tap]) spacing_most[tap] = spacing;
      end
    end
  endtask

  // TESTER SEQUENCE
  // The functional clocks start low, so their rising edges fall at odd multiples of the half period.
  function automatic realtime rise_phase(realtime moment, realtime half);
    return moment - half - 2.0 * half * $floor((moment - half) / (2.0 * half));
  endfunction

  task automatic scan_pulse();
    #(SCAN_HALF);
    scan_clk = 1'b1;
    #(SCAN_HALF);
    scan_clk = 1'b0;
    if (phase == SHIFT) shift_given++;
  endtask

  initial begin
    realtime fall_time;
    taps.hold_enables(1'b1);
    #0.013;                               // test port changes stay off the core_clk edges
    #(PARK);

    // functional clocks, controllers settled
    phase = FUNCTIONAL;
    for (int tap = 0; tap < tap_count; tap++) start_watch(tap);
    if (tap_count == 0) $display("OCC-GATE FAIL: no counted pin");
    #(PARK);

    // enter test mode with scan_clk parked
    phase = ENTRY;
    test_mode = 1'b1;
    #(PARK);
    open_shift();
    scan_en = 1'b1;
    #(PARK);

    // Each scan_en fall comes a set time after a core_clk rise, and that time grows by PHASE_STEP from window to
    // window, so the falls sweep the core_clk period and land at scattered mac_clk phases.
    for (window = 0; window < WINDOWS; window++) begin
      repeat (SHIFT_PULSES) scan_pulse();
      #(PARK);
      @(posedge core_clk);
      #(0.037 + window * PHASE_STEP);
      fall_time = $realtime;
      close_shift();
      open_window();
      scan_en = 1'b0;
      $display("window %2d: scan_en falls at %0.3f ns, %3.0f ps after a core_clk rise, %4.0f ps after a mac_clk rise",
        window, fall_time, 1000.0 * rise_phase(fall_time, CORE_HALF), 1000.0 * rise_phase(fall_time, MAC_HALF));
      #(PARK);

      // the hclk and ts_clk capture pulse, which the two controllers must hold off
      scan_pulse();
      #(SCAN_HALF);
      close_window();
      open_shift();
      scan_en = 1'b1;
      #(PARK);
    end

    // shift out, then leave test mode
    repeat (SHIFT_PULSES) scan_pulse();
    #(PARK);
    close_shift();
    phase = ENTRY;
    taps.hold_enables(1'b1);
    test_mode = 1'b0;
    #(PARK);
    scan_en = 1'b0;
    #(PARK);
    phase = EXIT;
    #(PARK);
    phase = SETTLE;

    report_taps();
    $finish;
  end

  // RESULTS
  task automatic report_taps();
    int failed;
    int gated;
    int counted [string];
    failed = 0;
    gated = 0;
    counted["core"] = 0;
    counted["mac"] = 0;
    for (int tap = 0; tap < tap_count; tap++) begin
      if (exit_rises[tap] < int'($floor(PARK / (2.0 * tap_half[tap]))) - 1)
        fail(tap, $sformatf("%0d rising edges in the %0.0f ns after test mode was left", exit_rises[tap], PARK));
      counted[tap_domain[tap]]++;
      if (tap_gated[tap]) gated++;
      $display("OCC-GATE %s: %s %s%s: %0d of %0d windows with two pulses %0.0f to %0.0f ps apart, %0d shift pulses, high %0.0f ps and low %0.0f ps at least, %0d errors",
        errors[tap] == 0 ? "PASS" : "FAIL", tap_domain[tap], tap_name[tap], tap_gated[tap] ? " (gated)" : "",
        good_windows[tap], WINDOWS,
        spacing_least[tap] * 1000.0, spacing_most[tap] * 1000.0, shift_total[tap], narrowest_high[tap] * 1000.0,
        narrowest_low[tap] * 1000.0, errors[tap]);
      if (errors[tap] != 0) failed++;
    end
    if (counted["core"] == 0 || counted["mac"] == 0) begin
      $display("OCC-GATE FAIL: %0d core and %0d mac pins counted", counted["core"], counted["mac"]);
      failed++;
    end
    if (failed == 0)
      $display("OCC-GATE PASS: %0d pins (%0d core, %0d mac), %0d of them behind clock gates, %0d capture windows",
        tap_count, counted["core"], counted["mac"], gated, WINDOWS);
    else begin
      $display("OCC-GATE FAIL: %0d of %0d pins", failed, tap_count);
      $error("capture pulses wrong at the counted pins");
    end
  endtask

endmodule
