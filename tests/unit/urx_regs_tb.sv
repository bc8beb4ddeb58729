// Register access through the AHB slave and the core registers, with each reset alone and together.
`timescale 1ns/1ps

module urx_regs_tb;

  localparam real CORE_PERIOD = 0.997;
  localparam real HCLK_PERIOD = 4.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  HCLK_RESET_CYCLES = 8;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_MISS_ALLOW  = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_CTX_INDEX   = 12'h010;
  localparam logic [11:0] ADDR_CTX_LO      = 12'h014;
  localparam logic [11:0] ADDR_CTX_HI      = 12'h018;
  localparam logic [11:0] ADDR_CTX_CMD     = 12'h01C;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h020;
  localparam logic [11:0] ADDR_COUNT_FIRST = 12'h040;

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  real core_half_period = CORE_PERIOD / 2.0;

  always #(core_half_period) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  wire core_rst;
  wire h_rst;

  urx_reset_sync u_core_rst_sync (.clk(core_clk), .rst_n_in(core_rst_n), .rst_out(core_rst));
  urx_reset_sync u_h_rst_sync (.clk(hclk), .rst_n_in(hresetn), .rst_out(h_rst));

  // AHB BUS
  logic        ahb_sel   = 1'b0;
  logic [11:0] ahb_addr  = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size  = 3'd2;
  logic [31:0] ahb_wdata = '0;
  wire         ahb_readyout;
  wire [31:0]  ahb_rdata;
  wire         ahb_resp;

  // CROSSING AND CONTEXT PORT
  wire        request;
  wire        request_write;
  wire [9:0]  request_address;
  wire [31:0] request_wdata;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        scan_enable;
  wire [21:0] miss_allow;
  wire        ctx_req;
  wire        ctx_write;
  wire [9:0]  ctx_index;
  wire [63:0] ctx_wdata;
  logic       ctx_ack   = 1'b0;
  logic [63:0] ctx_rdata = '0;

  // STATUS AND EVENTS
  logic        ts_valid    = 1'b1;
  logic        mac_stopped = 1'b0;
  logic [6:0]  free_slots  = 7'd64;
  logic [6:0]  early_used  = 7'd0;
  logic        rq_empty    = 1'b1;
  logic [20:0] events      = '0;

  // DEVICES UNDER TEST
  urx_ahb u_ahb (
    .clk             (hclk),
    .rst             (h_rst),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_readyout),
    .ahb_readyout    (ahb_readyout),
    .ahb_rdata       (ahb_rdata),
    .ahb_resp        (ahb_resp),
    .core_reset      (core_rst),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata)
  );

  urx_regs #(.CHANNELS(64)) u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .scan_enable        (scan_enable),
    .miss_allow         (miss_allow),
    .ctx_req            (ctx_req),
    .ctx_write          (ctx_write),
    .ctx_index          (ctx_index),
    .ctx_wdata          (ctx_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .ts_valid           (ts_valid),
    .mac_stopped        (mac_stopped),
    .free_slots         (free_slots),
    .early_used         (early_used),
    .rq_empty           (rq_empty),
    .evt_frame          (events[0]),
    .evt_drop_protocol  (events[1]),
    .evt_drop_session   (events[2]),
    .evt_drop_duplicate (events[3]),
    .evt_gap            (events[4]),
    .evt_mac_error      (events[5]),
    .evt_mac_reset_drop (events[6]),
    .evt_segment        (events[7]),
    .evt_cut            (events[8]),
    .evt_buffered       (events[9]),
    .evt_drop_segment   (events[10]),
    .evt_bad_segment    (events[20]),
    .evt_buffer_full    (events[11]),
    .evt_late           (events[12]),
    .evt_burst          (events[13]),
    .evt_missing        (events[14]),
    .evt_truncated      (events[15]),
    .evt_grant          (events[16]),
    .evt_drop_grant     (events[17]),
    .evt_ts_jump        (events[18]),
    .evt_map_word       (events[19])
  );

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // CONTEXT TABLE MODEL
  // Stands in for the session tracker: answers each held ctx_req once, after a settable delay.
  logic [63:0] ctx_table [0:1023];
  int          ctx_delay_min = 1;
  int          ctx_delay_max = 8;
  int          ctx_accesses  = 0;
  int          ctx_wait      = 0;
  bit          ctx_busy      = 1'b0;

  always @(posedge core_clk) begin
    ctx_ack <= 1'b0;
    if (ctx_req && !ctx_ack && !ctx_busy) begin
      ctx_busy = 1'b1;
      ctx_wait = $urandom_range(ctx_delay_max, ctx_delay_min);
    end
    if (ctx_busy) begin
      if (ctx_wait == 0) begin
        ctx_busy = 1'b0;
        ctx_accesses++;
        ctx_ack <= 1'b1;
        if (ctx_write) ctx_table[ctx_index] = ctx_wdata;
        ctx_rdata <= ctx_table[ctx_index];
      end else begin
        ctx_wait--;
      end
    end
    if (core_rst) begin
      ctx_busy = 1'b0;
      ctx_ack <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (ctx_ack) check(!ctx_req || !$past(ctx_ack), "ctx_req held after ctx_ack");
  end

  // REQUEST MONITOR
  // Every request that the slave raises must reach the core exactly once, so context commands
  // seen at the crossing are counted and compared with the tracker's accesses.
  int ctx_requests = 0;
  logic request_last = 1'b0;

  always @(posedge hclk) begin
    if (request && !request_last && request_write && request_address == ADDR_CTX_CMD[11:2]) ctx_requests++;
    request_last <= request;
  end

  // EVENT MODEL
  int unsigned expected_count [0:19];
  bit          events_on = 1'b0;

  task automatic clear_expected();
    for (int i = 0; i < 20; i++) expected_count[i] = 0;
  endtask

  always @(posedge core_clk) begin
    logic [20:0] next_events;
    next_events = '0;
    if (events_on) begin
      for (int i = 0; i < 21; i++) next_events[i] = ($urandom_range(3, 0) == 0);
    end
    events <= next_events;
    for (int i = 0; i < 20; i++) expected_count[i] += events[i];
    expected_count[10] += events[20];
  end

  // AHB MASTER
  // Transfers are pipelined: the next address phase is driven in the cycle in which the previous
  // transfer completes. The slave outputs are sampled at the falling edge, where they are stable.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          resp;
  } transfer_t;

  transfer_t queue [$];
  transfer_t done [$];

  task automatic ahb_run();
    transfer_t   address_phase;
    transfer_t   data_phase;
    bit          address_busy;
    bit          data_busy;
    bit          ready_seen;
    bit          resp_seen;
    logic [31:0] rdata_seen;
    address_busy = 1'b0;
    data_busy    = 1'b0;
    @(posedge hclk);
    #0.2;
    if (queue.size() > 0) begin
      address_phase = queue.pop_front();
      address_busy  = 1'b1;
      ahb_sel   = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = address_phase.write;
      ahb_addr  = address_phase.address;
      ahb_size  = address_phase.size;
    end
    while (address_busy || data_busy) begin
      @(negedge hclk);
      ready_seen = ahb_readyout;
      resp_seen  = ahb_resp;
      rdata_seen = ahb_rdata;
      @(posedge hclk);
      #0.2;
      if (ready_seen) begin
        if (data_busy) begin
          data_phase.resp  = resp_seen;
          data_phase.rdata = rdata_seen;
          done.push_back(data_phase);
        end
        data_busy = address_busy;
        if (address_busy) begin
          data_phase = address_phase;
          ahb_wdata  = data_phase.wdata;
        end
        address_busy = queue.size() > 0;
        if (address_busy) begin
          address_phase = queue.pop_front();
          ahb_sel   = 1'b1;
          ahb_trans = 2'b10;
          ahb_write = address_phase.write;
          ahb_addr  = address_phase.address;
          ahb_size  = address_phase.size;
        end else begin
          ahb_sel   = 1'b0;
          ahb_trans = 2'b00;
        end
      end
    end
  endtask

  task automatic push(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    transfer_t t;
    t.write   = write;
    t.address = address;
    t.size    = size;
    t.wdata   = wdata;
    t.rdata   = '0;
    t.resp    = 1'b0;
    queue.push_back(t);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] wdata, output bit resp);
    push(1'b1, address, wdata);
    ahb_run();
    resp = done[$].resp;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] rdata, output bit resp);
    push(1'b0, address, '0);
    ahb_run();
    rdata = done[$].rdata;
    resp  = done[$].resp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    bit resp;
    bus_read(address, value, resp);
    check(!resp, $sformatf("%s: ERROR response", what));
    check(value === wanted, $sformatf("%s: read 0x%08x, expected 0x%08x", what, value, wanted));
  endtask

  task automatic expect_write_ok(input logic [11:0] address, input logic [31:0] wdata, input string what);
    bit resp;
    bus_write(address, wdata, resp);
    check(!resp, $sformatf("%s: ERROR response", what));
  endtask

  // RESET TASKS
  task automatic pulse_core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_hclk_reset();
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic wait_reset_done();
    while (h_rst || core_rst || u_ahb.core_in_reset) @(posedge hclk);
  endtask

  task automatic check_reset_values(input string what);
    expect_read(ADDR_CTRL, 32'h1, {what, ": CTRL"});
    expect_read(ADDR_MISS_ALLOW, 32'h0, {what, ": MISS_ALLOW"});
    expect_read(ADDR_CTX_INDEX, 32'h0, {what, ": CTX_INDEX"});
    expect_read(ADDR_COUNT_FIRST, 32'h0, {what, ": FRAMES"});
  endtask

  // TEST STEPS
  task automatic test_basic();
    bit resp;
    logic [31:0] value;
    expect_read(ADDR_ID, 32'h5552_4001, "ID");
    check_reset_values("after power-up");
    expect_read(ADDR_STATUS, {15'd0, 1'b1, 7'd0, 7'd64, 1'b0, 1'b1}, "STATUS idle");
    free_slots = 7'd37;
    early_used = 7'd5;
    rq_empty = 1'b0;
    mac_stopped = 1'b1;
    ts_valid = 1'b0;
    expect_read(ADDR_STATUS, {15'd0, 1'b0, 7'd5, 7'd37, 1'b1, 1'b0}, "STATUS busy");
    free_slots = 7'd64;
    early_used = 7'd0;
    rq_empty = 1'b1;
    mac_stopped = 1'b0;
    ts_valid = 1'b1;

    expect_write_ok(ADDR_CTRL, 32'hFFFF_FFFE, "CTRL write");
    expect_read(ADDR_CTRL, 32'h0, "CTRL cleared");
    check(scan_enable == 1'b0, "scan_enable follows CTRL");
    expect_write_ok(ADDR_CTRL, 32'h1, "CTRL write");
    expect_write_ok(ADDR_MISS_ALLOW, 32'hFFFF_FFFF, "MISS_ALLOW write");
    expect_read(ADDR_MISS_ALLOW, 32'h003F_FFFF, "MISS_ALLOW width");
    check(miss_allow == 22'h3F_FFFF, "miss_allow output");
    expect_write_ok(ADDR_MISS_ALLOW, 32'h0001_2345, "MISS_ALLOW write");
    expect_write_ok(ADDR_ID, 32'h0, "ID write ignored");
    expect_read(ADDR_ID, 32'h5552_4001, "ID after write");
    expect_read(12'h024, 32'h0, "unused address");
    expect_read(12'h090, 32'h0, "address past the counters");
    expect_read(12'hFFC, 32'h0, "top address");
    expect_read(ADDR_CTX_CMD, 32'h0, "CTX_CMD reads 0");

    bus_write(ADDR_CTRL, 32'h0, resp);
    push(1'b1, ADDR_CTRL, 32'h0, 3'd1);
    ahb_run();
    check(done[$].resp == 1'b1, "halfword write gets ERROR");
    push(1'b0, ADDR_CTRL, 32'h0, 3'd0);
    ahb_run();
    check(done[$].resp == 1'b1, "byte read gets ERROR");
    push(1'b0, 12'h006, 32'h0, 3'd2);
    ahb_run();
    check(done[$].resp == 1'b1, "misaligned word gets ERROR");
    expect_read(ADDR_CTRL, 32'h0, "CTRL unchanged by ERROR transfers");

    // back-to-back pipelined transfers, including one after an ERROR
    push(1'b1, ADDR_CTX_LO, 32'hA5A5_0001, 3'd2);
    push(1'b1, ADDR_CTX_HI, 32'h5A5A_0002, 3'd1);
    push(1'b0, ADDR_CTX_LO, 32'h0, 3'd2);
    push(1'b1, ADDR_CTX_HI, 32'h5A5A_0003, 3'd2);
    push(1'b0, ADDR_CTX_HI, 32'h0, 3'd2);
    push(1'b0, ADDR_MISS_ALLOW, 32'h0, 3'd2);
    ahb_run();
    check(done[$-5].resp == 1'b0, "pipelined write 0");
    check(done[$-4].resp == 1'b1, "pipelined halfword ERROR");
    check(done[$-3].rdata == 32'hA5A5_0001 && !done[$-3].resp, "pipelined read after write");
    check(done[$-2].resp == 1'b0, "pipelined write after ERROR");
    check(done[$-1].rdata == 32'h5A5A_0003, "pipelined read of CTX_HI");
    check(done[$].rdata == 32'h0001_2345, "pipelined read of MISS_ALLOW");
    value = 0;
  endtask

  task automatic test_context();
    logic [63:0] word;
    for (int i = 0; i < 24; i++) begin
      int index;
      index = $urandom_range(1023, 0);
      word = {$urandom(), $urandom()};
      ctx_delay_max = (i % 3 == 0) ? 40 : 6;
      expect_write_ok(ADDR_CTX_INDEX, index, "CTX_INDEX");
      expect_write_ok(ADDR_CTX_LO, word[31:0], "CTX_LO");
      expect_write_ok(ADDR_CTX_HI, word[63:32], "CTX_HI");
      expect_write_ok(ADDR_CTX_CMD, 32'h1, "CTX_CMD write");
      check(ctx_table[index] === word, $sformatf("context %0d written", index));
      expect_write_ok(ADDR_CTX_LO, 32'h0, "CTX_LO scratch");
      expect_write_ok(ADDR_CTX_HI, 32'h0, "CTX_HI scratch");
      ctx_table[index ^ 1] = ~word;
      expect_write_ok(ADDR_CTX_INDEX, index ^ 1, "CTX_INDEX");
      expect_write_ok(ADDR_CTX_CMD, 32'h0, "CTX_CMD read");
      expect_read(ADDR_CTX_LO, ~word[31:0], "CTX_LO after context read");
      expect_read(ADDR_CTX_HI, ~word[63:32], "CTX_HI after context read");
    end
    ctx_delay_max = 8;
    check(ctx_accesses == ctx_requests, $sformatf("%0d context accesses for %0d requests", ctx_accesses, ctx_requests));
  endtask

  task automatic read_counters(input string what);
    for (int i = 0; i < 20; i++) begin
      expect_read(ADDR_COUNT_FIRST + 12'(4 * i), expected_count[i], $sformatf("%s: counter %0d", what, i));
    end
  endtask

  task automatic test_counters();
    bit resp;
    clear_expected();
    bus_write(ADDR_COUNT_CLEAR, 32'h0, resp);
    repeat (4) @(posedge core_clk);
    clear_expected();
    read_counters("after clear");
    events_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    events_on = 1'b0;
    repeat (4) @(posedge core_clk);
    read_counters("after traffic");

    // reads while the counters run must be monotonic snapshots
    events_on = 1'b1;
    begin
      logic [31:0] first;
      logic [31:0] second;
      bus_read(ADDR_COUNT_FIRST, first, resp);
      bus_read(ADDR_COUNT_FIRST, second, resp);
      check(second >= first, "FRAMES moves forward while counting");
    end
    bus_write(ADDR_COUNT_CLEAR, 32'h1234, resp);
    events_on = 1'b0;
    repeat (4) @(posedge core_clk);
    begin
      logic [31:0] value;
      bus_read(ADDR_COUNT_FIRST + 12'h028, value, resp);
      check(value <= 32'd200, "DROP_SEGMENT restarted after COUNT_CLEAR");
    end
    bus_write(ADDR_COUNT_CLEAR, 32'h0, resp);
    repeat (4) @(posedge core_clk);
    clear_expected();
    read_counters("after second clear");
  endtask

  // Core reset alone, started at every core cycle offset of a context command and of a read.
  task automatic test_core_reset();
    for (int offset = 0; offset < 48; offset += 3) begin
      bit resp;
      logic [31:0] value;
      int accesses_before;
      expect_write_ok(ADDR_CTRL, 32'h0, "CTRL before core reset");
      expect_write_ok(ADDR_MISS_ALLOW, 32'h77, "MISS_ALLOW before core reset");
      ctx_delay_min = 20;
      ctx_delay_max = 30;
      accesses_before = ctx_accesses;
      push(1'b1, ADDR_CTX_CMD, 32'h0, 3'd2);
      fork
        ahb_run();
        begin
          repeat (offset) @(posedge core_clk);
          pulse_core_reset();
        end
      join
      ctx_delay_min = 1;
      ctx_delay_max = 8;

      // ERROR while the core is still in reset
      while (!u_ahb.core_in_reset && core_rst) @(posedge hclk);
      if (u_ahb.core_in_reset) begin
        bus_read(ADDR_ID, value, resp);
        check(resp == 1'b1 || !u_ahb.core_in_reset, "access during core reset gets ERROR");
      end

      // first access in the first cycle once the slave sees the core out of reset
      while (u_ahb.core_in_reset || core_rst) @(posedge hclk);
      check_reset_values($sformatf("core reset at offset %0d", offset));
      check(ctx_accesses - accesses_before <= 1, "no extra context access after core reset");
    end
  endtask

  // A context command started at each hclk cycle around the end of a core reset, while the
  // slave may still see the core in reset. A command answered with ERROR must not reach the
  // tracker, and one answered OKAY must reach it exactly once.
  task automatic test_core_reset_release();
    for (int round = 0; round < 24; round++) begin
      int accesses_before;
      fork
        pulse_core_reset();
        begin
          wait (core_rst);
          wait (!core_rst);
          repeat (round / 3) @(posedge hclk);
          #(round % 3);
          accesses_before = ctx_accesses;
          push(1'b1, ADDR_CTX_CMD, 32'h0, 3'd2);
          ahb_run();
          repeat (40) @(posedge core_clk);
          if (done[$].resp) check(ctx_accesses == accesses_before, $sformatf("round %0d: ERROR command reached the tracker", round));
          else check(ctx_accesses == accesses_before + 1, $sformatf("round %0d: OKAY command made %0d accesses", round, ctx_accesses - accesses_before));
        end
      join
    end
  endtask

  // hclk reset alone, started at every hclk cycle offset of a slow context command. The command
  // that reached the core completes there exactly once, and the next transfer is not confused
  // by its late acknowledge.
  task automatic test_hclk_reset();
    for (int offset = 0; offset < 14; offset++) begin
      logic [63:0] word;
      int index;
      int requests_before;
      int accesses_before;
      index = 100 + offset;
      word = {$urandom(), $urandom()};
      ctx_table[index] = 64'h0;
      expect_write_ok(ADDR_CTX_INDEX, index, "CTX_INDEX before hclk reset");
      expect_write_ok(ADDR_CTX_LO, word[31:0], "CTX_LO before hclk reset");
      expect_write_ok(ADDR_CTX_HI, word[63:32], "CTX_HI before hclk reset");
      ctx_delay_min = 120 + 4 * offset;
      ctx_delay_max = 120 + 4 * offset;
      requests_before = ctx_requests;
      accesses_before = ctx_accesses;
      push(1'b1, ADDR_CTX_CMD, 32'h1, 3'd2);
      fork
        begin
          ahb_run();
        end
        begin
          repeat (offset) @(posedge hclk);
          pulse_hclk_reset();
        end
      join_any
      wait (!h_rst && hresetn);
      disable fork;
      ahb_sel   = 1'b0;
      ahb_trans = 2'b00;
      queue.delete();

      // first transfer in the first cycle after the slave leaves reset
      @(negedge hclk);
      expect_read(ADDR_CTX_HI, word[63:32], $sformatf("CTX_HI after hclk reset at offset %0d", offset));
      ctx_delay_min = 1;
      ctx_delay_max = 8;
      repeat (200) @(posedge core_clk);
      check(ctx_accesses - accesses_before == ctx_requests - requests_before,
            $sformatf("hclk reset at offset %0d: %0d context accesses for %0d requests", offset,
                      ctx_accesses - accesses_before, ctx_requests - requests_before));
      check(ctx_table[index] === ((ctx_requests > requests_before) ? word : 64'h0),
            $sformatf("hclk reset at offset %0d: context written once if its request was raised", offset));
      expect_write_ok(ADDR_CTX_CMD, 32'h0, "context read back");
      expect_read(ADDR_CTX_LO, ctx_table[index][31:0], "CTX_LO after hclk reset");
    end
  endtask

  // Both resets, of minimum length, at random offsets of each other.
  task automatic test_both_resets();
    for (int round = 0; round < 12; round++) begin
      bit resp;
      int before_accesses;
      push(1'b1, ADDR_CTX_CMD, 32'h0, 3'd2);
      ctx_delay_min = 5;
      ctx_delay_max = 60;
      fork
        ahb_run();
        begin
          #($urandom_range(0, 40));
          pulse_core_reset();
        end
        begin
          #($urandom_range(0, 40));
          pulse_hclk_reset();
        end
      join
      ahb_sel   = 1'b0;
      ahb_trans = 2'b00;
      queue.delete();
      ctx_delay_min = 1;
      ctx_delay_max = 8;
      wait_reset_done();
      repeat (2) @(posedge hclk);
      before_accesses = ctx_accesses;
      check_reset_values($sformatf("both resets, round %0d", round));
      expect_write_ok(ADDR_CTX_CMD, 32'h0, "context read after both resets");
      check(ctx_accesses == before_accesses + 1, "one context access for one command");
      bus_write(ADDR_COUNT_CLEAR, 32'h0, resp);
    end
  endtask

  // Pipelined transfers with the core clock slower than hclk, where the acknowledge of one
  // transfer is still high when the slave takes the next.
  task automatic test_slow_core();
    core_half_period = 2.5;
    repeat (4) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      push(1'b1, ADDR_CTX_LO, 32'h1000 + i, 3'd2);
      push(1'b0, ADDR_CTX_LO, 32'h0, 3'd2);
      push(1'b1, ADDR_MISS_ALLOW, 32'h2000 + i, 3'd2);
      push(1'b0, ADDR_MISS_ALLOW, 32'h0, 3'd2);
      push(1'b0, ADDR_ID, 32'h0, 3'd2);
    end
    ahb_run();
    for (int i = 0; i < 8; i++) begin
      int base;
      base = done.size() - 40 + 5 * i;
      check(done[base + 1].rdata == 32'h1000 + i && !done[base + 1].resp, $sformatf("slow core: CTX_LO read %0d", i));
      check(done[base + 3].rdata == 32'h2000 + i && !done[base + 3].resp, $sformatf("slow core: MISS_ALLOW read %0d", i));
      check(done[base + 4].rdata == 32'h5552_4001 && !done[base + 4].resp, $sformatf("slow core: ID read %0d", i));
    end
    core_half_period = CORE_PERIOD / 2.0;
    repeat (4) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    for (int i = 0; i < 1024; i++) ctx_table[i] = {32'(i), 32'(~i)};
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_reset_done();
    repeat (2) @(posedge hclk);

    test_basic();
    test_context();
    test_counters();
    test_slow_core();
    test_core_reset();
    test_core_reset_release();
    test_hclk_reset();
    test_both_resets();

    if (errors == 0) $display("REGS PASS: %0d checks", checks);
    else $display("REGS FAIL: %0d of %0d checks failed", errors, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
