// Session tracker that checks sequence numbers against the session context and gives each frame its verdict.
module urx_session #(
    parameter CHANNELS = 48
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         prs_valid,
    output wire         prs_ready,
    input  wire [127:0] prs_data,
    input  wire         prs_sop,
    input  wire         prs_eop,
    input  wire [3:0]   prs_empty,
    input  wire         prs_error,
    input  wire         hdr_valid,
    input  wire         hdr_ok,
    input  wire [31:0]  hdr_session,
    input  wire [15:0]  hdr_seq,
    input  wire         hdr_seq_en,
    input  wire [6:0]   hdr_offset,
    output wire         ses_valid,
    input  wire         ses_ready,
    output wire [127:0] ses_data,
    output wire         ses_sop,
    output wire         ses_eop,
    output wire [3:0]   ses_empty,
    output wire         ses_error,
    output wire [6:0]   ses_offset,
    output wire [6:0]   ses_channel,
    output wire         ses_gap,
    output reg          chan_hint_valid,
    output reg  [6:0]   chan_hint,
    input  wire         ctx_req,
    input  wire         ctx_write,
    input  wire [9:0]   ctx_index,
    input  wire [63:0]  ctx_wdata,
    output reg          ctx_ack,
    output wire [63:0]  ctx_rdata,
    output reg          evt_drop_session,
    output reg          evt_drop_duplicate,
    output reg          evt_gap
);

    localparam [1:0] ACCESS_IDLE = 2'd0;
    localparam [1:0] ACCESS_WAIT = 2'd1;
    localparam [1:0] ACCESS_READ = 2'd2;
    localparam [1:0] ACCESS_DONE = 2'd3;

    // RECORD PIPELINE
    // Cycle 0 reads the context, cycle 1 registers it, cycle 2 decides and cycle 3 writes back.
    // Accepted records arrive at least four cycles apart, so the record fields held from cycle 0
    // stay valid through cycle 2 and no read ever meets the write of an earlier record.
    reg         stage1_valid;
    reg         stage1_ok;
    reg  [6:0]  stage1_offset;
    reg         stage2_valid;
    reg         stage2_ok;
    reg  [6:0]  stage2_offset;
    reg  [31:0] record_session;
    reg  [15:0] record_seq;
    reg         record_seq_en;
    reg  [63:0] context_data;
    reg         writeback_valid;
    reg  [9:0]  writeback_index;
    reg  [63:0] writeback_data;
    wire        record_read;

    assign record_read = hdr_valid && hdr_ok;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= hdr_valid;
            stage2_valid <= stage1_valid;
        end
        stage1_ok <= hdr_ok;
        stage1_offset <= hdr_offset;
        stage2_ok <= stage1_ok;
        stage2_offset <= stage1_offset;
        if (record_read) begin
            record_session <= hdr_session;
            record_seq <= hdr_seq;
            record_seq_en <= hdr_seq_en;
        end
    end

    // CONTEXT ACCESS CONTROL
    reg  [1:0]  access_state;
    wire        pipeline_empty;
    wire        access_issue;

    // An access is not issued in a reset cycle, because its acknowledge would be lost.
    assign pipeline_empty = !stage1_valid && !stage2_valid && !writeback_valid;
    assign access_issue = (access_state == ACCESS_WAIT) && pipeline_empty && !rst;

    always @(posedge clk) begin
        if (rst) begin
            access_state <= ACCESS_IDLE;
            ctx_ack <= 1'b0;
        end else begin
            ctx_ack <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    if (ctx_req) begin
                        access_state <= ACCESS_WAIT;
                    end
                end
                ACCESS_WAIT: begin
                    if (access_issue && ctx_write) begin
                        access_state <= ACCESS_DONE;
                        ctx_ack <= 1'b1;
                    end else if (access_issue) begin
                        access_state <= ACCESS_READ;
                    end
                end
                ACCESS_READ: begin
                    access_state <= ACCESS_DONE;
                    ctx_ack <= 1'b1;
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // CONTEXT MACROS
    wire [1:0]  macro_select;
    wire [7:0]  macro_address;
    wire        macro_write;
    wire [63:0] macro_wdata;
    wire [1:0]  read_select;
    wire [63:0] macro_rdata [0:3];

    assign macro_select = record_read ? hdr_session[9:8] : writeback_valid ? writeback_index[9:8] : ctx_index[9:8];
    assign macro_address = record_read ? hdr_session[7:0] : writeback_valid ? writeback_index[7:0] : ctx_index[7:0];
    assign macro_write = writeback_valid || (access_issue && ctx_write);
    assign macro_wdata = writeback_valid ? writeback_data : ctx_wdata;
    assign read_select = (access_state == ACCESS_READ) ? ctx_index[9:8] : record_session[9:8];

    genvar macro_index;
    generate
        for (macro_index = 0; macro_index < 4; macro_index = macro_index + 1) begin : g_context
            wire enable;

            assign enable = (record_read || writeback_valid || access_issue) && (macro_select == macro_index);

            urx_ram_256x64 u_ctx (
                .clk   (clk),
                .ce    (enable),
                .we    (macro_write),
                .addr  (macro_address),
                .wdata (macro_wdata),
                .rdata (macro_rdata[macro_index])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if ((stage1_valid && stage1_ok) || access_state == ACCESS_READ) begin
            context_data <= macro_rdata[read_select];
        end
    end

    assign ctx_rdata = context_data;

    // VERDICT
    wire        context_valid;
    wire        session_match;
    wire [6:0]  channel;
    wire [15:0] expected;
    wire        seen;
    wire [15:0] gap_count;
    wire [15:0] difference;
    wire        known;
    wire        duplicate;
    wire        gap;
    wire        accept;
    wire        decide;

    assign context_valid = context_data[63];
    assign session_match = (context_data[62:41] == record_session[31:10]);
    assign channel = context_data[40:34];
    assign expected = context_data[33:18];
    assign seen = context_data[17];
    assign gap_count = context_data[15:0];
    assign difference = record_seq - expected;
    assign known = context_valid && session_match && ({25'd0, channel} < CHANNELS);
    assign duplicate = record_seq_en && seen && difference[15];
    assign gap = record_seq_en && seen && !difference[15] && (difference != 16'd0);
    assign decide = stage2_valid && stage2_ok;
    assign accept = decide && known && !duplicate;

    always @(posedge clk) begin
        if (rst) begin
            writeback_valid <= 1'b0;
            chan_hint_valid <= 1'b0;
            evt_drop_session <= 1'b0;
            evt_drop_duplicate <= 1'b0;
            evt_gap <= 1'b0;
        end else begin
            writeback_valid <= accept && record_seq_en;
            chan_hint_valid <= accept;
            evt_drop_session <= decide && !known;
            evt_drop_duplicate <= decide && known && duplicate;
            evt_gap <= decide && known && gap;
        end
        writeback_index <= record_session[9:0];
        writeback_data <= {context_data[63:34], record_seq + 16'd1, 1'b1, context_data[16],
                           (gap && gap_count != 16'hFFFF) ? gap_count + 16'd1 : gap_count};
        chan_hint <= channel;
    end

    // PAYLOAD DELAY
    wire access_hold;

    assign access_hold = (access_state != ACCESS_IDLE);

    urx_payload_delay u_payload (
        .clk             (clk),
        .rst             (rst),
        .hold            (access_hold),
        .in_valid        (prs_valid),
        .in_ready        (prs_ready),
        .in_data         (prs_data),
        .in_sop          (prs_sop),
        .in_eop          (prs_eop),
        .in_empty        (prs_empty),
        .in_error        (prs_error),
        .verdict_valid   (stage2_valid),
        .verdict_drop    (!accept),
        .verdict_gap     (gap),
        .verdict_channel (channel),
        .verdict_offset  (stage2_offset),
        .out_valid       (ses_valid),
        .out_ready       (ses_ready),
        .out_data        (ses_data),
        .out_sop         (ses_sop),
        .out_eop         (ses_eop),
        .out_empty       (ses_empty),
        .out_error       (ses_error),
        .out_offset      (ses_offset),
        .out_channel     (ses_channel),
        .out_gap         (ses_gap)
    );

endmodule
