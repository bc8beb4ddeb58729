`timescale 1ns/1ps

// Idle run for power, with every clock and the timestamp running and no traffic at any port.
module power_idle_tb;

  localparam real CORE_NS = 1.0;
  localparam real MAC_NS = 1.28;
  localparam real H_NS = 4.0;
  localparam real TS_NS = 97.65625;
  localparam real SCAN_NS = 10.0;
  localparam real RESET_NS = 600.0;       // six ts_clk cycles, longer than the four that ts_rst_n needs
  localparam real SETTLE_NS = 2000.0;     // the checks start this long after the resets

  // CLOCKS
  // The inputs change at a strobe a tenth of a period after each rising edge, as in the testbench.
  logic core_clk = 0;
  logic mac_clk = 0;
  logic hclk = 0;
  logic ts_clk = 0;
  logic scan_clk = 0;
  logic core_strobe = 0;
  logic mac_strobe = 0;
  logic h_strobe = 0;
  logic ts_strobe = 0;

  initial forever begin
    core_clk = 1;
    #(CORE_NS * 0.1) core_strobe = 1;
    #(CORE_NS * 0.4) core_clk = 0;
    #(CORE_NS * 0.1) core_strobe = 0;
    #(CORE_NS * 0.4);
  end

  initial begin
    #(MAC_NS * 0.37);
    forever begin
      mac_clk = 1;
      #(MAC_NS * 0.1) mac_strobe = 1;
      #(MAC_NS * 0.4) mac_clk = 0;
      #(MAC_NS * 0.1) mac_strobe = 0;
      #(MAC_NS * 0.4);
    end
  end

  initial begin
    #(H_NS * 0.61);
    forever begin
      hclk = 1;
      #(H_NS * 0.1) h_strobe = 1;
      #(H_NS * 0.4) hclk = 0;
      #(H_NS * 0.1) h_strobe = 0;
      #(H_NS * 0.4);
    end
  end

  initial begin
    #(TS_NS * 0.23);
    forever begin
      ts_clk = 1;
      #(TS_NS * 0.1) ts_strobe = 1;
      #(TS_NS * 0.4) ts_clk = 0;
      #(TS_NS * 0.1) ts_strobe = 0;
      #(TS_NS * 0.4);
    end
  end

  initial forever #(SCAN_NS / 2.0) scan_clk = ~scan_clk;

  // IDLE INPUTS
  logic core_rst_n = 0;
  logic mac_rst_n = 0;
  logic hresetn = 0;
  logic ts_rst_n = 0;
  logic [31:0] ts_value = 32'h0123_4560;
  logic rsm_ready = 1;

  always @(posedge ts_strobe) ts_value <= ts_value + 32'd1;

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
    .rsm_ready    (rsm_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_wdata    (32'd0),
    .ahb_ready    (ahb_readyout),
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

  // CHECKS
  // With no grant and no frame, release has nothing to send.
  int errors = 0;
  bit watching = 0;
  longint core_cycles = 0;
  longint ready_cycles = 0;

  always @(posedge core_strobe) begin
    if (watching) begin
      core_cycles++;
      if (map_ready === 1) ready_cycles++;
      if (rsm_valid !== 0) begin
        if (errors < 5) $display("IDLE FAIL: rsm_valid is %b at %0t", rsm_valid, $time);
        errors++;
      end
    end
  end

  // RUN
  // The VCD file starts at time 0, because the timing tool takes the rates over the time from 0 to its end.
  real run_us = 40.0;
  string vcd_file = "activity.vcd";

  initial begin
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(0, dut);

    // resets released one by one, each at its own strobe
    #(RESET_NS);
    @(posedge ts_strobe) ts_rst_n = 1;
    @(posedge h_strobe) hresetn = 1;
    @(posedge mac_strobe) mac_rst_n = 1;
    @(posedge core_strobe) core_rst_n = 1;
    $display("idle: resets released at %0t, run of %0.1f us from here", $time, run_us);

    fork
      begin
        #(SETTLE_NS);
        @(posedge core_strobe) watching = 1;
      end
    join_none
    #(run_us * 1000.0);

    $display("idle: %0d core cycles checked, map_ready high in %0d", core_cycles, ready_cycles);
    if (ready_cycles == 0) begin
      $display("IDLE FAIL: map_ready never rose, so the core did not leave reset");
      errors++;
    end
    if (errors == 0) $display("IDLE PASS");
    else $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

endmodule
