`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int GATES = 1024;            // most functional clock gates in the probe table
  localparam int EXTRA = 96;              // pattern bits checked past each chain's length
  localparam real SCAN_PERIOD = 10.0;

  // CLOCKS
  reg core_clk = 1'b0;
  reg mac_clk = 1'b0;
  reg hclk = 1'b0;
  reg ts_clk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #0.64 mac_clk = ~mac_clk;
  always #2.0 hclk = ~hclk;
  always #48.828 ts_clk = ~ts_clk;

  // DESIGN
  reg  [11:0] scan_in = '0;
  wire [11:0] scan_out;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;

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
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  int parity [CHAINS];
  int errors = 0;
  int checked [CHAINS];
  int chain_errors [CHAINS];
  int longest = 0;

  // CLOCK GATES
  // Every functional gate of the netlist has its enable held at 0, so its GCLK must follow scan_clk through SE.
  wire [GATES-1:0] gate_clock;

  scan_gate_probes #(.GATES(GATES)) gates (
    .clock (gate_clock)
  );

  int    gate_count = 0;
  string gate_name [GATES];
  int    gate_errors [GATES];
  int    gate_samples = 0;

  task automatic read_gates(string path);
    int handle;
    int index;
    string name;
    string master;
    string test_enable;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      errors++;
      return;
    end
    while ($fscanf(handle, "%d %s %s %s", index, name, master, test_enable) == 4) begin
      if (index != gate_count || index >= GATES) begin
        $display("SCAN FAIL: bad gate table line %0d (%s)", index, name);
        errors++;
        break;
      end
      gate_name[index] = name;
      gate_errors[index] = 0;
      gate_count++;
    end
    $fclose(handle);
  endtask

  task automatic check_gates(logic expected, int edge_index);
    gate_samples++;
    for (int g = 0; g < gate_count; g++) begin
      if (gate_clock[g] !== expected) begin
        errors++;
        gate_errors[g]++;
        if (gate_errors[g] <= 2)
          $display("SCAN FAIL: clock gate %s gives %b with scan_clk %b at edge %0d", gate_name[g], gate_clock[g],
            expected, edge_index);
      end
    end
  endtask

  initial begin
    string path;
    string gate_path;
    int handle;
    int chain;
    int count;
    int inverted;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      checked[i] = 0;
      chain_errors[i] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $error("no chain table");
      $finish;
    end
    if (!$value$plusargs("gates=%s", gate_path)) begin
      $display("SCAN FAIL: no +gates=FILE");
      $error("no gate table");
      $finish;
    end
    read_gates(gate_path);
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $error("no chain table");
      $finish;
    end
    while ($fscanf(handle, "%d %d %d", chain, count, inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = count;
        parity[chain] = inverted;
      end
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        errors++;
      end
      if (length[i] > longest) longest = length[i];
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("incomplete chain table");
      $finish;
    end

    run_shift();
  end

  // PATTERN
  // Each chain gets its own maximal-length sequence, so two crossed chains cannot deliver each other's bits.
  bit [15:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  bit applied [CHAINS][$];

  task automatic run_shift();
    int edges;
    edges = longest + EXTRA;
    for (int i = 0; i < CHAINS; i++) lfsr[i] = 16'hace1 ^ (16'(i + 1) * 16'h1f35);

    // The OCCs hand their domains to scan_clk a few functional cycles after test_mode and scan_en settle.
    #100;

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int i = 0; i < CHAINS; i++) begin
        bit value;
        value = next_bit(i);
        applied[i].push_back(value);
        scan_in[i] = value;
      end
      #(SCAN_PERIOD / 4);
      check_gates(1'b0, edge_index);
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      check_gates(1'b1, edge_index);
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
      #0.01;
      for (int i = 0; i < CHAINS; i++) check_output(i, edge_index);
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d wrong", i, length[i], checked[i], chain_errors[i]);
      if (checked[i] < EXTRA) begin
        $display("SCAN FAIL: chain %0d checked only %0d bits", i, checked[i]);
        errors++;
      end
    end
    $display("gates: %0d functional clock gates followed scan_clk on %0d samples, %0d of them wrong", gate_count,
      gate_samples, count_gate_errors());
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d bits past each length, %0d clock gates open", CHAINS, EXTRA, gate_count);
    else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan chains do not shift");
    end
    $finish;
  endtask

  function automatic int count_gate_errors();
    int failing;
    failing = 0;
    for (int g = 0; g < gate_count; g++) if (gate_errors[g] > 0) failing++;
    return failing;
  endfunction

  // After edge e the chain's last flop holds the bit applied before edge e - length + 1. One edge earlier
  // it must still hold the unknown start state, which shows that the chain is not shorter.
  task automatic check_output(int chain, int edge_index);
    int source;
    logic expected;
    source = edge_index - length[chain] + 1;
    if (source == -1) begin
      if (scan_out[chain] !== 1'bx) report(chain, edge_index, "known one edge before its length", scan_out[chain], 1'bx);
    end else if (source >= 0) begin
      expected = applied[chain][source] ^ parity[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) report(chain, edge_index, "wrong bit", scan_out[chain], expected);
    end
  endtask

  task automatic report(int chain, int edge_index, string what, logic seen, logic expected);
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= 3) begin
      $display("SCAN FAIL: chain %0d edge %0d: %s, scan_out %b, expected %b", chain, edge_index, what, seen,
        expected);
    end
  endtask

endmodule
