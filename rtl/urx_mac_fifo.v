// MAC crossing FIFO from the MAC clock to the core clock, with the stop and flush handshake.
module urx_mac_fifo (
    input  wire         clk_mac,
    input  wire         rst_mac,
    input  wire         mac_rx_valid,
    input  wire         mac_rx_sop,
    input  wire         mac_rx_eop,
    input  wire [3:0]   mac_rx_empty,
    input  wire         mac_rx_error,
    input  wire [127:0] mac_rx_data,
    input  wire         clk_core,
    input  wire         rst_core,
    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [127:0] fifo_data,
    output wire         fifo_sop,
    output wire         fifo_eop,
    output wire [3:0]   fifo_empty,
    output wire         fifo_error,
    output reg          evt_mac_error,
    output reg          evt_mac_reset_drop,
    output wire         mac_stopped
);

    localparam [6:0] CLOSE_BEAT = 7'b0111111;  // eop, empty 15, error

    localparam [2:0] FLUSH_IDLE = 3'd0;
    localparam [2:0] FLUSH_CLOSE = 3'd1;
    localparam [2:0] FLUSH_SETTLE = 3'd2;
    localparam [2:0] FLUSH_DRAIN = 3'd3;
    localparam [2:0] FLUSH_ACK = 3'd4;

    function [7:0] gray8;
        input [7:0] value;
        gray8 = value ^ (value >> 1);
    endfunction

    function [3:0] binary4;
        input [3:0] gray;
        integer bit_index;
        begin
            binary4[3] = gray[3];
            for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1) begin
                binary4[bit_index] = binary4[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // CROSSINGS
    reg  [7:0] write_gray;
    reg  [7:0] read_gray;
    reg  [3:0] drop_gray;
    reg        stop_request;
    reg        flush_ack;
    wire [7:0] read_gray_mac;
    wire [7:0] write_gray_core;
    wire [3:0] drop_gray_core;
    wire       core_reset_mac;
    wire       mac_reset_core;
    wire       stop_core;
    wire       ack_mac;

    urx_sync #(.WIDTH(8)) u_sync_rptr (
        .clk (clk_mac),
        .d   (read_gray),
        .q   (read_gray_mac)
    );

    urx_sync #(.WIDTH(1)) u_sync_core_reset (
        .clk (clk_mac),
        .d   (rst_core),
        .q   (core_reset_mac)
    );

    urx_sync #(.WIDTH(1)) u_sync_ack (
        .clk (clk_mac),
        .d   (flush_ack),
        .q   (ack_mac)
    );

    urx_sync #(.WIDTH(8)) u_sync_wptr (
        .clk (clk_core),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    urx_sync #(.WIDTH(4)) u_sync_drops (
        .clk (clk_core),
        .d   (drop_gray),
        .q   (drop_gray_core)
    );

    urx_sync #(.WIDTH(1)) u_sync_mac_reset (
        .clk (clk_core),
        .d   (rst_mac),
        .q   (mac_reset_core)
    );

    urx_sync #(.WIDTH(1)) u_sync_stop (
        .clk (clk_core),
        .d   (stop_request),
        .q   (stop_core)
    );

    // MAC SIDE EDGE REGISTERS
    reg         in_valid;
    reg         in_sop;
    reg         in_eop;
    reg  [3:0]  in_empty;
    reg         in_error;
    reg  [127:0] in_data;

    always @(posedge clk_mac) begin
        if (rst_mac) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= mac_rx_valid;
        end
        in_sop <= mac_rx_sop;
        in_eop <= mac_rx_eop;
        in_empty <= mac_rx_empty;
        in_error <= mac_rx_error;
        in_data <= mac_rx_data;
    end

    // MAC SIDE ADMISSION
    reg        releasing;
    reg        in_frame;
    reg        close_pending;
    reg  [7:0] write_binary;
    reg  [3:0] drop_binary;
    wire       running;
    wire       full;
    wire       write_close;
    wire       start_ok;
    wire       continue_ok;
    wire       cut_full;
    wire       drop_frame;
    wire       write_enable;
    wire [7:0] write_next;
    wire       clear_write;

    assign running = !rst_mac && !stop_request && !releasing && !core_reset_mac;
    assign full = (write_gray == {~read_gray_mac[7:6], read_gray_mac[5:0]});
    assign write_close = running && close_pending && !full;
    assign start_ok = running && in_valid && in_sop && !close_pending && !full;
    assign continue_ok = running && in_valid && !in_sop && in_frame && !full;
    assign cut_full = running && in_valid && !in_sop && in_frame && full;
    assign drop_frame = !rst_mac && ((in_valid && in_sop && !start_ok) || cut_full);
    assign write_enable = start_ok || continue_ok || write_close;
    assign write_next = write_binary + 8'd1;
    assign clear_write = rst_mac && core_reset_mac;

    always @(posedge clk_mac) begin
        if (!running) begin
            in_frame <= 1'b0;
        end else if (start_ok) begin
            in_frame <= !in_eop;
        end else if (continue_ok && in_eop) begin
            in_frame <= 1'b0;
        end else if (cut_full) begin
            in_frame <= 1'b0;
        end

        if (!running) begin
            close_pending <= 1'b0;
        end else if (cut_full) begin
            close_pending <= 1'b1;
        end else if (write_close) begin
            close_pending <= 1'b0;
        end
    end

    // MAC SIDE STOP HANDSHAKE
    always @(posedge clk_mac) begin
        if (rst_mac || core_reset_mac) begin
            stop_request <= 1'b1;
            releasing <= 1'b0;
        end else if (stop_request && ack_mac) begin
            stop_request <= 1'b0;
            releasing <= 1'b1;
        end else if (releasing && !ack_mac) begin
            releasing <= 1'b0;
        end
    end

    // MAC SIDE POINTERS
    // The pointers and the drop count are cleared only while both sides are in reset, so a
    // synchronised copy never sees a jump while the other side is running.
    always @(posedge clk_mac) begin
        if (clear_write) begin
            write_binary <= 8'd0;
            write_gray <= 8'd0;
        end else if (write_enable) begin
            write_binary <= write_next;
            write_gray <= gray8(write_next);
        end

        if (clear_write) begin
            drop_binary <= 4'd0;
            drop_gray <= 4'd0;
        end else if (drop_frame) begin
            drop_binary <= drop_binary + 4'd1;
            drop_gray <= (drop_binary + 4'd1) ^ ((drop_binary + 4'd1) >> 1);
        end
    end

    // SIDEBAND ARRAY
    reg  [6:0] sideband [0:127];
    wire [6:0] sideband_write;

    assign sideband_write = write_close ? CLOSE_BEAT : {in_sop, in_eop, in_empty, in_error};

    always @(posedge clk_mac) begin
        if (write_enable) begin
            sideband[write_binary[6:0]] <= sideband_write;
        end
    end

    // DATA MACROS
    reg  [7:0]   read_binary;
    wire         read_enable;
    wire [127:0] write_data;
    wire [127:0] read_data;

    assign write_data = write_close ? 128'd0 : in_data;

    urx_ram_2c128x64 u_ram_high (
        .wclk  (clk_mac),
        .we    (write_enable),
        .waddr (write_binary[6:0]),
        .wdata (write_data[127:64]),
        .rclk  (clk_core),
        .re    (read_enable),
        .raddr (read_binary[6:0]),
        .rdata (read_data[127:64])
    );

    urx_ram_2c128x64 u_ram_low (
        .wclk  (clk_mac),
        .we    (write_enable),
        .waddr (write_binary[6:0]),
        .wdata (write_data[63:0]),
        .rclk  (clk_core),
        .re    (read_enable),
        .raddr (read_binary[6:0]),
        .rdata (read_data[63:0])
    );

    // CORE SIDE READ
    // The read port holds its data while re is low, so the macro output is the output stage and
    // a stalled beat needs no copy in flops.
    reg        out_valid;
    reg  [6:0] out_side;
    reg        out_insert;
    reg        out_frame;
    reg  [2:0] flush_state;
    reg  [1:0] settle_count;
    wire       take;
    wire       available;
    wire       drain_step;
    wire       clear_read;
    wire [7:0] read_next;

    assign take = out_valid && fifo_ready;
    assign available = (read_gray != write_gray_core);
    assign read_enable = !rst_core && (flush_state == FLUSH_IDLE) && !stop_core && available && (!out_valid || fifo_ready);
    assign drain_step = !rst_core && (flush_state == FLUSH_DRAIN) && available;
    assign clear_read = rst_core && mac_reset_core;
    assign read_next = read_binary + 8'd1;

    always @(posedge clk_core) begin
        if (clear_read) begin
            read_binary <= 8'd0;
            read_gray <= 8'd0;
        end else if (read_enable || drain_step) begin
            read_binary <= read_next;
            read_gray <= gray8(read_next);
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            out_valid <= 1'b0;
            out_insert <= 1'b0;
        end else if (read_enable) begin
            out_valid <= 1'b1;
            out_insert <= 1'b0;
        end else if (flush_state == FLUSH_CLOSE && !out_valid && out_frame) begin
            out_valid <= 1'b1;
            out_insert <= 1'b1;
        end else if (take) begin
            out_valid <= 1'b0;
        end

        if (read_enable) begin
            out_side <= sideband[read_binary[6:0]];
        end else if (flush_state == FLUSH_CLOSE && !out_valid && out_frame) begin
            out_side <= CLOSE_BEAT;
        end

        if (rst_core) begin
            out_frame <= 1'b0;
        end else if (take && fifo_eop) begin
            out_frame <= 1'b0;
        end else if (take && fifo_sop) begin
            out_frame <= 1'b1;
        end
    end

    assign fifo_valid = out_valid && !rst_core;
    assign fifo_sop = out_side[6];
    assign fifo_eop = out_side[5];
    assign fifo_empty = out_side[4:1];
    assign fifo_error = out_side[0];
    assign fifo_data = out_insert ? 128'd0 : read_data;

    // CORE SIDE FLUSH
    always @(posedge clk_core) begin
        if (rst_core) begin
            flush_state <= FLUSH_IDLE;
            flush_ack <= 1'b0;
            settle_count <= 2'd0;
        end else begin
            case (flush_state)
                FLUSH_IDLE: begin
                    if (stop_core) begin
                        flush_state <= FLUSH_CLOSE;
                    end
                end
                FLUSH_CLOSE: begin
                    settle_count <= 2'd0;
                    if (!out_valid && !out_frame) begin
                        flush_state <= FLUSH_SETTLE;
                    end
                end
                FLUSH_SETTLE: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd2) begin
                        flush_state <= FLUSH_DRAIN;
                    end
                end
                FLUSH_DRAIN: begin
                    if (!available) begin
                        flush_state <= FLUSH_ACK;
                        flush_ack <= 1'b1;
                    end
                end
                default: begin
                    if (!stop_core) begin
                        flush_state <= FLUSH_IDLE;
                        flush_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign mac_stopped = stop_core || (flush_state != FLUSH_IDLE);

    // CORE SIDE EVENTS
    reg  [3:0] drop_seen;
    wire [3:0] drop_count_core;

    assign drop_count_core = binary4(drop_gray_core);

    always @(posedge clk_core) begin
        if (rst_core) begin
            drop_seen <= drop_count_core;
            evt_mac_reset_drop <= 1'b0;
            evt_mac_error <= 1'b0;
        end else begin
            evt_mac_reset_drop <= (drop_seen != drop_count_core);
            if (drop_seen != drop_count_core) begin
                drop_seen <= drop_seen + 4'd1;
            end
            evt_mac_error <= take && fifo_eop && fifo_error;
        end
    end

endmodule
