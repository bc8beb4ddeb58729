// AHB-Lite slave on hclk that passes one register access at a time to the core clock.
module urx_ahb (
  input  wire        clk,           // clk_h
  input  wire        rst,           // h_rst

  // AHB-LITE
  input  wire        ahb_sel,
  input  wire [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  ahb_trans,     // bit 0 only tells SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_write,
  input  wire [2:0]  ahb_size,
  input  wire [31:0] ahb_wdata,
  input  wire        ahb_ready,
  output wire        ahb_readyout,
  output wire [31:0] ahb_rdata,
  output wire        ahb_resp,

  // CORE SIDE
  input  wire        core_reset,    // core_rst, core clock
  output wire        request,
  output wire        request_write,
  output wire [9:0]  request_address,
  output wire [31:0] request_wdata,
  input  wire        ack,           // core clock
  input  wire [31:0] ack_rdata      // held by the core while ack is high
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] DATA  = 2'd1;
  localparam [1:0] WAIT  = 2'd2;
  localparam [1:0] ERROR = 2'd3;

  localparam [2:0] WRITE_HOLD = 3'd4;  // reset synchroniser depth, and one edge for a late first sample

  wire        ack_sync;
  wire        core_in_reset;
  wire        transfer;
  wire        transfer_bad;

  reg  [1:0]  state_q;
  reg         readyout_q;
  reg         resp_q;
  reg  [31:0] rdata_q;
  reg         request_q;
  reg         write_q;
  reg  [9:0]  address_q;
  reg  [31:0] wdata_q;
  reg  [2:0]  write_hold_q;   // edges a write still waits before its request
  reg         core_reset_q;

  // SYNCHRONISERS
  urx_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  urx_sync u_core_status_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  always @(posedge clk) begin
    core_reset_q <= core_in_reset;
  end

  // ADDRESS PHASE
  assign transfer     = ahb_sel & ahb_trans[1] & ahb_ready;
  assign transfer_bad = (ahb_size != 3'd2) | (ahb_addr[1:0] != 2'd0);

  // The address, direction and data of a request have no reset: they are only read while the
  // request is high, and they stay unchanged until its acknowledge is back. HWDATA is taken at the
  // first edge of the data phase only.
  always @(posedge clk) begin
    if (state_q == IDLE && transfer) begin
      address_q <= ahb_addr[11:2];
      write_q   <= ahb_write;
    end
    if (state_q == DATA && write_hold_q == WRITE_HOLD) begin
      wdata_q <= ahb_wdata;
    end
  end

  // TRANSFER CONTROL
  // A new request is raised only once the acknowledge of the previous one has fallen. After an
  // hclk reset this lets a request that the core already took finish before the next one starts.
  // A transfer that finds the core in reset ends with ERROR and never reaches the core.
  //
  // The master abandons a transfer when hresetn falls, which this logic sees three edges late, or
  // four if the synchroniser's first stage samples the fall late. A write therefore raises its
  // request only four edges after HWDATA was taken, so that a fall before that edge clears the
  // write first. Reads change no state and are not held.
  //
  // An acknowledge can arrive a core cycle after the core's reset status, so a waiting transfer
  // ends with ERROR only once the core reset has been seen at two edges.
  always @(posedge clk) begin
    if (rst) begin
      state_q    <= IDLE;
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
      request_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          readyout_q   <= ~transfer;
          resp_q       <= transfer & transfer_bad;
          write_hold_q <= ahb_write ? WRITE_HOLD : 3'd0;
          if (transfer) state_q <= transfer_bad ? ERROR : DATA;
        end
        DATA: begin
          if (core_in_reset) begin
            resp_q  <= 1'b1;
            state_q <= ERROR;
          end else if (write_hold_q != 3'd0) begin
            write_hold_q <= write_hold_q - 3'd1;
          end else if (!ack_sync) begin
            request_q <= 1'b1;
            state_q   <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            request_q  <= 1'b0;
            readyout_q <= 1'b1;
            state_q    <= IDLE;
          end else if (core_in_reset && core_reset_q) begin
            request_q <= 1'b0;
            resp_q    <= 1'b1;
            state_q   <= ERROR;
          end
        end
        default: begin
          readyout_q <= 1'b1;
          state_q    <= IDLE;
        end
      endcase
    end
  end

  // READ DATA
  always @(posedge clk) begin
    if (state_q == WAIT && ack_sync && !write_q) begin
      rdata_q <= ack_rdata;
    end
  end

  // OUTPUTS
  assign ahb_readyout    = readyout_q;
  assign ahb_resp        = resp_q;
  assign ahb_rdata       = rdata_q;
  assign request         = request_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_wdata   = wdata_q;

endmodule
