`timescale 1ns/1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 400;       // core cycles of idle traffic after each reset
  localparam int CORE_RESET = 32;         // minimum lengths, in cycles of each reset's own clock
  localparam int MAC_RESET = 32;
  localparam int H_RESET = 8;
  localparam int TS_RESET = 4;

  // CLOCKS
  reg core_clk = 1'b0;
  reg mac_clk = 1'b0;
  reg hclk = 1'b0;
  reg ts_clk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #0.64 mac_clk = ~mac_clk;
  always #2.0 hclk = ~hclk;
  always #48.828125 ts_clk = ~ts_clk;
  always #5.0 scan_clk = ~scan_clk;

  // RESETS AND IDLE INPUTS
  reg core_rst_n = 1'b0;
  reg mac_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg ts_rst_n = 1'b0;
  reg [31:0] ts_value = 32'd0;

  always @(posedge ts_clk) ts_value <= ts_value + 32'd1;

  wire         map_ready;
  wire         rsm_valid;
  wire [127:0] rsm_data;
  wire [31:0]  rsm_desc;
  wire         ahb_readyout;
  wire [31:0]  ahb_rdata;
  wire         ahb_resp;
  wire [11:0]  scan_out;

  belel_urx dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mac_clk      (mac_clk),
    .mac_rst_n    (mac_rst_n),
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
    .rsm_ready    (1'b1),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .ts_clk       (ts_clk),
    .ts_rst_n     (ts_rst_n),
    .ts_value     (ts_value),
    .scan_clk     (scan_clk),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // OUTPUT CHECKS
  // Each output is checked from the first release of its own domain's reset to the end of the run.
  bit core_checking = 0;
  bit h_checking = 0;
  int core_samples = 0;
  int h_samples = 0;
  int gate_count = 0;
  int gate_samples = 0;
  int errors = 0;
  string phase = "power-up";

  task automatic unknown(string name);
    errors++;
    if (errors <= 10) $display("XPROP FAIL: %s unknown at %0t ps (%s)", name, $time, phase);
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ($isunknown(map_ready)) unknown("map_ready");
      if ($isunknown(rsm_valid)) unknown("rsm_valid");
      if (rsm_valid === 1'b1 && $isunknown(rsm_desc)) unknown("rsm_desc");
    end
  end

  always @(negedge hclk) begin
    if (h_checking) begin
      h_samples++;
      if ($isunknown(ahb_readyout)) unknown("ahb_readyout");
      if ($isunknown(ahb_resp)) unknown("ahb_resp");
    end
  end

  // POWER-UP
  // Every reset starts low at time zero. The core and MAC resets rise together after 32 mac_clk cycles,
  // because the crossing's pointers are cleared only while both sides share 32 cycles of the slower clock.
  initial begin
    fork
      begin
        repeat (MAC_RESET) @(posedge mac_clk);
        #0.1;
        mac_rst_n = 1'b1;
        core_rst_n = 1'b1;
        core_checking = 1;
      end
      begin
        repeat (H_RESET) @(posedge hclk);
        #0.3;
        hresetn = 1'b1;
        h_checking = 1;
      end
      begin
        repeat (TS_RESET) @(posedge ts_clk);
        #7.0;
        ts_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // EACH RESET ALONE
    phase = "core reset alone";
    #0.2 core_rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "mac reset alone";
    #0.3 mac_rst_n = 1'b0;
    repeat (MAC_RESET) @(posedge mac_clk);
    #0.3 mac_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "hclk reset alone";
    #0.7 hresetn = 1'b0;
    repeat (H_RESET) @(posedge hclk);
    #0.7 hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "ts reset alone";
    #3.0 ts_rst_n = 1'b0;
    repeat (TS_RESET) @(posedge ts_clk);
    #3.0 ts_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    if (core_samples < IDLE_CYCLES || h_samples < IDLE_CYCLES / 4) begin
      $display("XPROP FAIL: only %0d core and %0d hclk samples", core_samples, h_samples);
      errors++;
    end
`ifdef URX_CLOCK_GATING
    if (gate_count <= 2) begin
      $display("XPROP FAIL: %0d clock gates watched, only those of the two controllers", gate_count);
      errors++;
    end
`endif
    if (errors == 0) begin
      $display("XPROP PASS: control outputs known on %0d core_clk and %0d hclk samples after reset, %0d clock gates with known enables on %0d edges",
        core_samples, h_samples, gate_count, gate_samples);
    end else begin
      $display("XPROP FAIL: unknown in %0d samples", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule

// Enable and gated clock of one clock gate, from the first release of the core and MAC resets on. The RTL's
// flops and macro models take a rise from 0 to X as a clock edge and an unknown condition as false, so an
// unknown enable would reach no output.
module xprop_gate_watch (
  input wire clk,
  input wire en,
  input wire test_en,
  input wire gclk
);

  string gate;
  bit    counted = 0;

  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 9);  // without .u_watch
  end

  always @(posedge clk) begin
    if (xprop_tb.core_checking) begin
      if (!counted) begin
        counted = 1;
        xprop_tb.gate_count++;
      end
      xprop_tb.gate_samples++;
      if ($isunknown(en | test_en)) xprop_tb.unknown({"enable of ", gate});
      #0.1;
      if ($isunknown(gclk)) xprop_tb.unknown({"gated clock of ", gate});
    end
  end

endmodule

bind urx_icg xprop_gate_watch u_watch (
  .clk     (clk),
  .en      (en),
  .test_en (test_en),
  .gclk    (gclk)
);
