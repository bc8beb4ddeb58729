// Settings, status and event counters on the core clock, reached through the register crossing.
module urx_regs #(
  parameter CHANNELS = 48
) (
  input  wire        clk,              // clk_core
  input  wire        rst,              // core_rst

  // REGISTER CROSSING
  input  wire        request,          // hclk, synchronised here
  input  wire        request_write,    // held while request is high
  input  wire [9:0]  request_address,
  input  wire [31:0] request_wdata,
  output wire        ack,
  output wire [31:0] ack_rdata,        // held while ack is high

  // SETTINGS
  output wire        scan_enable,
  output wire [21:0] miss_allow,

  // CONTEXT ACCESS
  output wire        ctx_req,
  output wire        ctx_write,
  output wire [9:0]  ctx_index,
  output wire [63:0] ctx_wdata,
  input  wire        ctx_ack,
  input  wire [63:0] ctx_rdata,

  // STATUS
  input  wire        ts_valid,
  input  wire        mac_stopped,
  input  wire [6:0]  free_slots,
  input  wire [6:0]  early_used,
  input  wire        rq_empty,

  // EVENTS
  input  wire        evt_frame,
  input  wire        evt_drop_protocol,
  input  wire        evt_drop_session,
  input  wire        evt_drop_duplicate,
  input  wire        evt_gap,
  input  wire        evt_mac_error,
  input  wire        evt_mac_reset_drop,
  input  wire        evt_segment,
  input  wire        evt_cut,
  input  wire        evt_buffered,
  input  wire        evt_drop_segment,
  input  wire        evt_bad_segment,
  input  wire        evt_buffer_full,
  input  wire        evt_late,
  input  wire        evt_burst,
  input  wire        evt_missing,
  input  wire        evt_truncated,
  input  wire        evt_grant,
  input  wire        evt_drop_grant,
  input  wire        evt_ts_jump,
  input  wire        evt_map_word
);

  localparam COUNTERS = 20;

  // WORD ADDRESSES
  localparam [9:0] ADDR_ID          = 10'h000;
  localparam [9:0] ADDR_CTRL        = 10'h001;
  localparam [9:0] ADDR_MISS_ALLOW  = 10'h002;
  localparam [9:0] ADDR_STATUS      = 10'h003;
  localparam [9:0] ADDR_CTX_INDEX   = 10'h004;
  localparam [9:0] ADDR_CTX_LO      = 10'h005;
  localparam [9:0] ADDR_CTX_HI      = 10'h006;
  localparam [9:0] ADDR_CTX_CMD     = 10'h007;
  localparam [9:0] ADDR_COUNT_CLEAR = 10'h008;
  localparam [9:0] ADDR_COUNT_FIRST = 10'h010;

  localparam [7:0]  CHANNEL_COUNT = CHANNELS;
  localparam [31:0] ID_VALUE      = {16'h5552, CHANNEL_COUNT, 8'h01};

  wire        request_sync;
  wire        access;
  wire [9:0]  count_offset;
  wire        count_hit;
  wire [31:0] count_value [0:COUNTERS-1];
  wire [31:0] status_value;
  wire [COUNTERS:0] event_next;

  reg         ack_q;
  reg  [31:0] read_data_q;
  reg  [31:0] read_value;
  reg         ctrl_scan_q;
  reg  [21:0] miss_allow_q;
  reg  [9:0]  ctx_index_q;
  reg  [31:0] ctx_lo_q;
  reg  [31:0] ctx_hi_q;
  reg         ctx_req_q;
  reg         ctx_write_q;
  reg         ctx_orphan_q;
  reg         clear_q;
  reg  [COUNTERS:0] event_q;

  // REQUEST SYNCHRONISER
  urx_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // An access starts once per request: ack stays high until the request has fallen, and a
  // context command holds ctx_req until the tracker answers.
  assign access = request_sync & ~ack_q & ~ctx_req_q;

  // READ MUX
  assign count_offset = request_address - ADDR_COUNT_FIRST;
  assign count_hit    = (request_address >= ADDR_COUNT_FIRST) && (count_offset < COUNTERS);
  assign status_value = {15'd0, rq_empty, early_used, free_slots, mac_stopped, ts_valid};

  always @(*) begin
    case (request_address)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, ctrl_scan_q};
      ADDR_MISS_ALLOW: read_value = {10'd0, miss_allow_q};
      ADDR_STATUS:     read_value = status_value;
      ADDR_CTX_INDEX:  read_value = {22'd0, ctx_index_q};
      ADDR_CTX_LO:     read_value = ctx_lo_q;
      ADDR_CTX_HI:     read_value = ctx_hi_q;
      default:         read_value = count_hit ? count_value[count_offset[4:0]] : 32'd0;
    endcase
  end

  // ACKNOWLEDGE
  // ack_q is not cleared by the core reset but falls only with the request, so an acknowledge
  // raised just before a reset stays until the slave has seen it. A context write done in the last
  // cycle before the reset is still acknowledged in the reset's first cycle. A context read is not,
  // because the reset clears its result, and the reset raises ack_q in no other case.
  always @(posedge clk) begin
    if (ctx_req_q && ctx_ack) begin
      ack_q <= request_sync & ~ctx_orphan_q & (ctx_write_q | ~rst);
    end else if (rst || ack_q) begin
      ack_q <= ack_q & request_sync;
    end else if (access) begin
      ack_q <= ~request_write | (request_address != ADDR_CTX_CMD);
    end
  end

  // ACCESS CONTROL
  always @(posedge clk) begin
    if (rst) begin
      ctrl_scan_q  <= 1'b1;
      miss_allow_q <= 22'd0;
      ctx_index_q  <= 10'd0;
      ctx_lo_q     <= 32'd0;
      ctx_hi_q     <= 32'd0;
      ctx_req_q    <= 1'b0;
      ctx_write_q  <= 1'b0;
      ctx_orphan_q <= 1'b0;
      clear_q      <= 1'b0;
    end else begin
      clear_q <= 1'b0;

      if (access && request_write) begin
        case (request_address)
          ADDR_CTRL:        ctrl_scan_q  <= request_wdata[0];
          ADDR_MISS_ALLOW:  miss_allow_q <= request_wdata[21:0];
          ADDR_CTX_INDEX:   ctx_index_q  <= request_wdata[9:0];
          ADDR_CTX_LO:      ctx_lo_q     <= request_wdata;
          ADDR_CTX_HI:      ctx_hi_q     <= request_wdata;
          ADDR_CTX_CMD: begin
            ctx_req_q   <= 1'b1;
            ctx_write_q <= request_wdata[0];
          end
          ADDR_COUNT_CLEAR: clear_q      <= 1'b1;
          default: begin
          end
        endcase
      end

      // A context command is acknowledged only after the tracker has done the access. An hclk
      // reset drops the request while the access runs, and the slave may then raise a new one
      // before the tracker answers, so an access whose request fell on the way is not acknowledged.
      if (ctx_req_q && !request_sync) begin
        ctx_orphan_q <= 1'b1;
      end

      if (ctx_req_q && ctx_ack) begin
        ctx_req_q    <= 1'b0;
        ctx_orphan_q <= 1'b0;
        if (!ctx_write_q) begin
          ctx_lo_q <= ctx_rdata[31:0];
          ctx_hi_q <= ctx_rdata[63:32];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (access && !request_write) begin
      read_data_q <= read_value;
    end
  end

  // EVENT COUNTERS
  // Strobes are registered first because they come from units across the die. Bad segments
  // and segments dropped by the matching rules share the DROP_SEGMENT counter and can meet in
  // one cycle, so their strobe comes last and is added to counter 10.
  assign event_next = {
    evt_bad_segment,
    evt_map_word,
    evt_ts_jump,
    evt_drop_grant,
    evt_grant,
    evt_truncated,
    evt_missing,
    evt_burst,
    evt_late,
    evt_buffer_full,
    evt_drop_segment,
    evt_buffered,
    evt_cut,
    evt_segment,
    evt_mac_reset_drop,
    evt_mac_error,
    evt_gap,
    evt_drop_duplicate,
    evt_drop_session,
    evt_drop_protocol,
    evt_frame
  };

  always @(posedge clk) begin
    if (rst) begin
      event_q <= {(COUNTERS + 1){1'b0}};
    end else begin
      event_q <= event_next;
    end
  end

  genvar n;
  generate
    for (n = 0; n < COUNTERS; n = n + 1) begin : counter
      reg  [31:0] value_q;
      wire [1:0]  step;

      if (n == 10) begin : paired
        assign step = {1'b0, event_q[n]} + {1'b0, event_q[COUNTERS]};
      end else begin : single
        assign step = {1'b0, event_q[n]};
      end

      // A clear wins over an event of the same cycle.
      always @(posedge clk) begin
        if (rst || clear_q) begin
          value_q <= 32'd0;
        end else begin
          value_q <= value_q + {30'd0, step};
        end
      end

      assign count_value[n] = value_q;
    end
  endgenerate

  // OUTPUTS
  assign ack         = ack_q;
  assign ack_rdata   = read_data_q;
  assign scan_enable = ctrl_scan_q;
  assign miss_allow  = miss_allow_q;
  assign ctx_req     = ctx_req_q;
  assign ctx_write   = ctx_write_q;
  assign ctx_index   = ctx_index_q;
  assign ctx_wdata   = {ctx_hi_q, ctx_lo_q};

endmodule
