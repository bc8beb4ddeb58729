// Release: the queue in retirement order, merged with cut-through beats onto the reassembly link.
module urx_release #(
    parameter CHANNELS = 48
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         cut_valid,
    output reg          cut_ready,
    input  wire [127:0] cut_data,
    input  wire [31:0]  cut_desc,

    input  wire         rq_valid,
    output reg          rq_ready,
    input  wire [1:0]   rq_kind,
    input  wire [6:0]   rq_channel,
    input  wire [13:0]  rq_sid,
    input  wire [5:0]   rq_head,
    input  wire [5:0]   rq_tail,
    input  wire         rq_truncated,

    input  wire [6:0]   query_channel,
    output wire         query_busy,

    output wire         rd_valid,
    input  wire         rd_ready,
    output wire [5:0]   rd_slot,
    output wire [3:0]   rd_line,
    input  wire [127:0] rd_data,

    output wire [5:0]   meta_slot,
    input  wire [5:0]   meta_next,
    input  wire [3:0]   meta_lines,
    input  wire [3:0]   meta_empty,

    output wire         rel_free_valid,
    output wire [5:0]   rel_free_slot,

    output reg          rsm_valid,
    input  wire         rsm_ready,
    output reg  [127:0] rsm_data,
    output reg  [31:0]  rsm_desc,

    output wire         rq_empty,
    output reg          evt_burst,
    output reg          evt_truncated
);

    localparam KIND_BURST   = 2'd0;
    localparam KIND_MISSING = 2'd1;

    // RELEASE QUEUE
    // Every buffered burst holds at least one of the 64 buffer slots, so 64 entries always leave room for the
    // bursts. Status entries share them and wait at rq_ready when the queue is full.
    localparam QUEUE_DEPTH = 64;

    reg [1:0]  queue_kind      [0:QUEUE_DEPTH-1];
    reg [6:0]  queue_channel   [0:QUEUE_DEPTH-1];
    reg [13:0] queue_sid       [0:QUEUE_DEPTH-1];
    reg [5:0]  queue_head      [0:QUEUE_DEPTH-1];
    reg [5:0]  queue_tail      [0:QUEUE_DEPTH-1];
    reg        queue_truncated [0:QUEUE_DEPTH-1];
    reg [5:0]  queue_write;
    reg [5:0]  queue_read;
    reg [6:0]  queue_count;

    wire push = rq_valid & rq_ready;

    // CURRENT ENTRY
    reg        current_valid;
    reg [1:0]  current_kind;
    reg [6:0]  current_channel;
    reg [13:0] current_sid;
    reg [5:0]  current_slot;
    reg [5:0]  current_tail;
    reg        current_truncated;
    reg [3:0]  current_line;
    reg        current_first;

    // READ PIPELINE
    // Beats in flight are counted against the three-entry FIFO without credit for a pop in the same cycle,
    // which keeps rsm_ready out of the buffer's read path.
    reg         pending_valid;
    reg         pending_status;
    reg [31:0]  pending_desc;

    reg [127:0] fifo_data  [0:2];
    reg [31:0]  fifo_desc  [0:2];
    reg [1:0]   fifo_write;
    reg [1:0]   fifo_read;
    reg [1:0]   fifo_count;

    wire space = ({1'b0, fifo_count} + {2'd0, pending_valid}) < 3'd3;

    wire is_burst      = current_kind == KIND_BURST;
    wire last_in_slot  = current_line == meta_lines;
    wire last_of_burst = last_in_slot & (current_slot == current_tail);

    assign meta_slot = current_slot;
    assign rd_slot   = current_slot;
    assign rd_line   = current_line;
    assign rd_valid  = current_valid & is_burst & space;

    wire burst_step  = rd_valid & rd_ready;
    wire status_step = current_valid & ~is_burst & space;
    wire step        = burst_step | status_step;
    wire finish      = status_step | (burst_step & last_of_burst);

    assign rel_free_valid = burst_step & last_in_slot;
    assign rel_free_slot  = current_slot;

    wire pop = (queue_count != 7'd0) & (~current_valid | finish);

    // DESCRIPTOR
    wire [3:0] beat_empty = last_in_slot ? meta_empty : 4'd0;

    reg [31:0] step_desc;
    always @(*) begin
        if (is_burst) begin
            step_desc = {current_first, last_of_burst, 1'b0, last_of_burst & current_truncated, beat_empty,
                         current_channel, 3'd0, current_sid};
        end else if (current_kind == KIND_MISSING) begin
            step_desc = {4'b1110, 4'd15, current_channel, 3'd0, current_sid};
        end else begin
            step_desc = {4'b0101, 4'd15, current_channel, 3'd0, current_sid};
        end
    end

    // QUEUE AND CURRENT ENTRY
    always @(posedge clk) begin
        if (rst) begin
            queue_write   <= 6'd0;
            queue_read    <= 6'd0;
            queue_count   <= 7'd0;
            rq_ready      <= 1'b0;
            current_valid <= 1'b0;
        end else begin
            queue_write <= queue_write + {5'd0, push};
            queue_read  <= queue_read + {5'd0, pop};
            queue_count <= queue_count + {6'd0, push} - {6'd0, pop};
            rq_ready    <= (queue_count + {6'd0, push} - {6'd0, pop}) < 7'd64;

            if (pop) begin
                current_valid <= 1'b1;
            end else if (finish) begin
                current_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue_kind[queue_write]      <= rq_kind;
            queue_channel[queue_write]   <= rq_channel;
            queue_sid[queue_write]       <= rq_sid;
            queue_head[queue_write]      <= rq_head;
            queue_tail[queue_write]      <= rq_tail;
            queue_truncated[queue_write] <= rq_truncated;
        end

        if (pop) begin
            current_kind      <= queue_kind[queue_read];
            current_channel   <= queue_channel[queue_read];
            current_sid       <= queue_sid[queue_read];
            current_slot      <= queue_head[queue_read];
            current_tail      <= queue_tail[queue_read];
            current_truncated <= queue_truncated[queue_read];
            current_line      <= 4'd0;
            current_first     <= 1'b1;
        end else if (burst_step) begin
            current_first <= 1'b0;
            if (last_in_slot) begin
                current_slot <= meta_next;
                current_line <= 4'd0;
            end else begin
                current_line <= current_line + 4'd1;
            end
        end
    end

    // CUT-THROUGH REGISTERS
    reg         cut_valid_q;
    reg [127:0] cut_data_q;
    reg [31:0]  cut_desc_q;
    reg         cut_spare_valid;
    reg [127:0] cut_spare_data;
    reg [31:0]  cut_spare_desc;

    // FIFO
    wire take_cut  = cut_valid_q;
    wire load_out  = ~rsm_valid | rsm_ready;
    wire fifo_pop  = load_out & ~take_cut & (fifo_count != 2'd0);
    wire fifo_push = pending_valid;

    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            fifo_write    <= 2'd0;
            fifo_read     <= 2'd0;
            fifo_count    <= 2'd0;
        end else begin
            pending_valid <= step;
            fifo_write    <= (fifo_push & (fifo_write == 2'd2)) ? 2'd0 : fifo_write + {1'b0, fifo_push};
            fifo_read     <= (fifo_pop & (fifo_read == 2'd2)) ? 2'd0 : fifo_read + {1'b0, fifo_pop};
            fifo_count    <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
        end
    end

    always @(posedge clk) begin
        if (step) begin
            pending_status <= status_step;
            pending_desc   <= step_desc;
        end
        if (fifo_push) begin
            fifo_data[fifo_write] <= pending_status ? 128'd0 : rd_data;
            fifo_desc[fifo_write] <= pending_desc;
        end
    end

    // CUT-THROUGH SKID
    wire cut_take = cut_valid & cut_ready;
    wire cut_pop  = load_out & cut_valid_q;

    always @(posedge clk) begin
        if (rst) begin
            cut_valid_q     <= 1'b0;
            cut_spare_valid <= 1'b0;
            cut_ready       <= 1'b0;
        end else begin
            if (~cut_valid_q | cut_pop) begin
                cut_valid_q     <= cut_spare_valid | cut_take;
                cut_spare_valid <= 1'b0;
            end else if (cut_take) begin
                cut_spare_valid <= 1'b1;
            end
            cut_ready <= ~(cut_valid_q & ~cut_pop & (cut_spare_valid | cut_take));
        end
    end

    always @(posedge clk) begin
        if (~cut_valid_q | cut_pop) begin
            if (cut_spare_valid) begin
                cut_data_q <= cut_spare_data;
                cut_desc_q <= cut_spare_desc;
            end else begin
                cut_data_q <= cut_data;
                cut_desc_q <= cut_desc;
            end
        end else if (cut_take) begin
            cut_spare_data <= cut_data;
            cut_spare_desc <= cut_desc;
        end
    end

    // REASSEMBLY LINK
    reg rsm_queued;                                 // output beat came from the queue

    always @(posedge clk) begin
        if (rst) begin
            rsm_valid  <= 1'b0;
            rsm_queued <= 1'b0;
            rsm_desc   <= 32'd0;
        end else if (load_out) begin
            rsm_valid  <= take_cut | (fifo_count != 2'd0);
            rsm_queued <= ~take_cut;
            if (take_cut) begin
                rsm_desc <= cut_desc_q;
            end else if (fifo_count != 2'd0) begin
                rsm_desc <= fifo_desc[fifo_read];
            end
        end
        if (load_out & (take_cut | (fifo_count != 2'd0))) begin
            if (take_cut) begin
                rsm_data <= cut_data_q;
            end else begin
                rsm_data <= fifo_data[fifo_read];
            end
        end
    end

    // CHANNEL BUSY
    // Each channel counts its items from the push until the EOB beat of the item has left the link. The count
    // takes pushes and departures one cycle late, to keep the correlator's push decision and rsm_ready off its
    // adder. The flag adds the events of the current cycle to the updated count, so query_busy still changes
    // in the cycle after the event.
    wire       leave         = rsm_valid & rsm_ready & rsm_queued & rsm_desc[30];
    wire [6:0] leave_channel = rsm_desc[23:17];

    reg       push_q;
    reg [6:0] push_channel_q;
    reg       leave_q;
    reg [6:0] leave_channel_q;

    always @(posedge clk) begin
        if (rst) begin
            push_q  <= 1'b0;
            leave_q <= 1'b0;
        end else begin
            push_q  <= push;
            leave_q <= leave;
        end
        push_channel_q  <= rq_channel;
        leave_channel_q <= leave_channel;
    end

    reg [CHANNELS-1:0] channel_busy;

    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel
            localparam [6:0] CHANNEL = c;

            reg  [6:0] items;
            wire       arrive   = push & (rq_channel == CHANNEL);
            wire       depart   = leave & (leave_channel == CHANNEL);
            wire       counted  = push_q & (push_channel_q == CHANNEL);
            wire       departed = leave_q & (leave_channel_q == CHANNEL);
            wire [6:0] updated  = items + {6'd0, counted} - {6'd0, departed};

            always @(posedge clk) begin
                if (rst) begin
                    items           <= 7'd0;
                    channel_busy[c] <= 1'b0;
                end else begin
                    items           <= updated;
                    channel_busy[c] <= arrive | (updated > {6'd0, depart});
                end
            end
        end
    endgenerate

    wire [127:0] busy_by_channel = {{(128 - CHANNELS){1'b0}}, channel_busy};

    assign query_busy = busy_by_channel[query_channel];

    assign rq_empty = (queue_count == 7'd0) & ~current_valid;

    // EVENTS
    always @(posedge clk) begin
        if (rst) begin
            evt_burst     <= 1'b0;
            evt_truncated <= 1'b0;
        end else begin
            evt_burst     <= rsm_valid & rsm_ready & rsm_desc[30] & ~rsm_desc[29];
            evt_truncated <= rsm_valid & rsm_ready & rsm_desc[30] & rsm_desc[28];
        end
    end

endmodule
