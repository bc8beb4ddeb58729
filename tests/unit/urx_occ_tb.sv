// Pulse counts and widths of both clock controllers through the tester sequence.
`timescale 1ns/1ps

module urx_occ_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real MAC_PERIOD  = 1.28;
  localparam real SCAN_PERIOD = 10.0;
  localparam real PARK_TIME   = 30.0;

  logic core_clk  = 1'b0;
  logic mac_clk   = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  wire clk_core;
  wire clk_mac;

  int errors = 0;
  int checks = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // MAC clock starts at an offset so the two domains keep drifting apart
  initial begin
    #0.37;
    forever #(MAC_PERIOD / 2.0) mac_clk = ~mac_clk;
  end

  // DEVICES UNDER TEST
  urx_occ u_core_occ (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_core)
  );

  urx_occ u_mac_occ (
    .clk       (mac_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_mac)
  );

  // LEAF FLOPS
  logic [15:0] core_leaf_q = '0;
  logic [15:0] mac_leaf_q  = '0;

  always @(posedge clk_core) core_leaf_q <= core_leaf_q + 16'd1;
  always @(posedge clk_mac)  mac_leaf_q  <= mac_leaf_q + 16'd1;

  // PULSE WIDTH MONITORS
  realtime core_rise_time = 0.0;
  realtime mac_rise_time  = 0.0;
  realtime core_last_rise = 0.0;
  realtime mac_last_rise  = 0.0;
  realtime core_min_width = 1.0e9;
  realtime mac_min_width  = 1.0e9;

  always @(posedge clk_core) begin
    core_last_rise = core_rise_time;
    core_rise_time = $realtime;
  end

  always @(negedge clk_core) begin
    if ($realtime - core_rise_time < core_min_width) core_min_width = $realtime - core_rise_time;
  end

  always @(posedge clk_mac) begin
    mac_last_rise = mac_rise_time;
    mac_rise_time = $realtime;
  end

  always @(negedge clk_mac) begin
    if ($realtime - mac_rise_time < mac_min_width) mac_min_width = $realtime - mac_rise_time;
  end

  // CHECK TASKS
  task automatic expect_count(input string what, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $error("%s: %0d pulses, expected %0d", what, seen, wanted);
    end
  endtask

  task automatic expect_width(input string what, input realtime seen, input realtime wanted);
    checks++;
    if (seen < wanted - 0.001) begin
      errors++;
      $error("%s: narrowest pulse %0.3f ns, expected at least %0.3f ns", what, seen, wanted);
    end
  endtask

  task automatic reset_widths();
    core_min_width = 1.0e9;
    mac_min_width  = 1.0e9;
  endtask

  task automatic random_delay(input real span);
    #($urandom_range(0, 999) * span / 1000.0);
  endtask

  task automatic shift_pulses(input int count);
    repeat (count) begin
      #(SCAN_PERIOD / 4.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end
  endtask

  // TESTER SEQUENCE STEPS
  task automatic enter_test_mode(input bit with_scan_en);
    int core_start;
    int mac_start;
    scan_en = with_scan_en;
    reset_widths();
    random_delay(5.0);
    test_mode = 1'b1;
    #(PARK_TIME);
    expect_width("core entering test mode", core_min_width, CORE_PERIOD / 2.0);
    expect_width("mac entering test mode", mac_min_width, MAC_PERIOD / 2.0);
    core_start = core_leaf_q;
    mac_start  = mac_leaf_q;
    #(PARK_TIME);
    expect_count("core clock after entering test mode", int'(core_leaf_q) - core_start, 0);
    expect_count("mac clock after entering test mode", int'(mac_leaf_q) - mac_start, 0);
  endtask

  task automatic shift_phase(input int count);
    int core_start;
    int mac_start;
    core_start = core_leaf_q;
    mac_start  = mac_leaf_q;
    reset_widths();
    shift_pulses(count);
    #(PARK_TIME);
    expect_count("core shift", int'(core_leaf_q) - core_start, count);
    expect_count("mac shift", int'(mac_leaf_q) - mac_start, count);
    expect_width("core shift", core_min_width, SCAN_PERIOD / 2.0);
    expect_width("mac shift", mac_min_width, SCAN_PERIOD / 2.0);
  endtask

  task automatic capture_phase();
    int core_start;
    int mac_start;
    core_start = core_leaf_q;
    mac_start  = mac_leaf_q;
    reset_widths();
    random_delay(3.0);
    scan_en = 1'b0;
    #(PARK_TIME);

    // one scan_clk pulse for the hclk and ts_clk domains, which must not reach these two
    shift_pulses(1);
    #(PARK_TIME);
    expect_count("core capture", int'(core_leaf_q) - core_start, 2);
    expect_count("mac capture", int'(mac_leaf_q) - mac_start, 2);
    expect_width("core capture", core_min_width, CORE_PERIOD / 2.0);
    expect_width("mac capture", mac_min_width, MAC_PERIOD / 2.0);
    checks++;
    if (core_rise_time - core_last_rise > CORE_PERIOD + 0.001 || core_rise_time - core_last_rise < CORE_PERIOD - 0.001) begin
      errors++;
      $error("core capture pulses %0.3f ns apart", core_rise_time - core_last_rise);
    end
    checks++;
    if (mac_rise_time - mac_last_rise > MAC_PERIOD + 0.001 || mac_rise_time - mac_last_rise < MAC_PERIOD - 0.001) begin
      errors++;
      $error("mac capture pulses %0.3f ns apart", mac_rise_time - mac_last_rise);
    end
    random_delay(3.0);
    scan_en = 1'b1;
    #(PARK_TIME);
  endtask

  task automatic leave_test_mode(input bit lower_scan_en_first);
    int core_start;
    int mac_start;
    if (lower_scan_en_first) begin
      scan_en = 1'b0;
      #(PARK_TIME);
    end
    reset_widths();
    random_delay(5.0);
    test_mode = 1'b0;
    #(PARK_TIME);
    scan_en = 1'b0;
    core_start = core_leaf_q;
    mac_start  = mac_leaf_q;
    #(64 * CORE_PERIOD);
    expect_width("core leaving test mode", core_min_width, CORE_PERIOD / 2.0);
    expect_width("mac leaving test mode", mac_min_width, MAC_PERIOD / 2.0);
    expect_count("core clock after test mode", int'(core_leaf_q) - core_start, 64);
    checks++;
    if (int'(mac_leaf_q) - mac_start < 49 || int'(mac_leaf_q) - mac_start > 51) begin
      errors++;
      $error("mac clock after test mode: %0d pulses in 64 ns", int'(mac_leaf_q) - mac_start);
    end
  endtask

  // SEQUENCE
  initial begin
    int round;
    #(64 * CORE_PERIOD);
    for (round = 0; round < 16; round++) begin
      enter_test_mode(round[0]);
      scan_en = 1'b1;
      #(PARK_TIME);
      shift_phase(4 + round);
      capture_phase();
      shift_phase(3);
      capture_phase();
      shift_phase(2);
      leave_test_mode(round[1]);
    end
    if (errors == 0) $display("OCC PASS: %0d checks", checks);
    else $display("OCC FAIL: %0d of %0d checks failed", errors, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
