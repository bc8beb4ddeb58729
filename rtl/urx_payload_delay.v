// Payload delay that holds a frame's beats until the tracker's verdict and removes dropped frames.
module urx_payload_delay (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [127:0] in_data,
    input  wire         in_sop,
    input  wire         in_eop,
    input  wire [3:0]   in_empty,
    input  wire         in_error,
    input  wire         verdict_valid,
    input  wire         verdict_drop,
    input  wire         verdict_gap,
    input  wire [6:0]   verdict_channel,
    input  wire [6:0]   verdict_offset,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_sop,
    output wire         out_eop,
    output wire [3:0]   out_empty,
    output wire         out_error,
    output wire [6:0]   out_offset,
    output wire [6:0]   out_channel,
    output wire         out_gap
);

    // BEAT BUFFER
    reg [127:0] beat_data [0:7];
    reg [6:0]   beat_side [0:7];  // sop, eop, empty, error
    reg [2:0]   beat_write;
    reg [2:0]   beat_read;
    reg [3:0]   beat_count;

    // VERDICT QUEUE
    reg [15:0]  verdict [0:7];  // drop, gap, channel, offset
    reg [2:0]   verdict_write;
    reg [2:0]   verdict_read;
    reg [3:0]   verdict_count;

    wire        push;
    wire        pop;
    wire        head_known;
    wire        head_drop;
    wire [6:0]  head_side;
    wire [15:0] head_verdict;

    assign in_ready = !rst && !hold && (beat_count != 4'd8);
    assign push = in_valid && in_ready;
    assign head_side = beat_side[beat_read];
    assign head_verdict = verdict[verdict_read];
    assign head_known = (beat_count != 4'd0) && (verdict_count != 4'd0);
    assign head_drop = head_verdict[15];
    assign pop = head_known && (head_drop || out_ready);

    always @(posedge clk) begin
        if (push) begin
            beat_data[beat_write] <= in_data;
            beat_side[beat_write] <= {in_sop, in_eop, in_empty, in_error};
        end
        if (verdict_valid) begin
            verdict[verdict_write] <= {verdict_drop, verdict_gap, verdict_channel, verdict_offset};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_write <= 3'd0;
            beat_read <= 3'd0;
            beat_count <= 4'd0;
            verdict_write <= 3'd0;
            verdict_read <= 3'd0;
            verdict_count <= 4'd0;
        end else begin
            if (push) begin
                beat_write <= beat_write + 3'd1;
            end
            if (pop) begin
                beat_read <= beat_read + 3'd1;
            end
            if (push && !pop) begin
                beat_count <= beat_count + 4'd1;
            end else if (pop && !push) begin
                beat_count <= beat_count - 4'd1;
            end

            if (verdict_valid) begin
                verdict_write <= verdict_write + 3'd1;
            end
            if (pop && head_side[5]) begin
                verdict_read <= verdict_read + 3'd1;
            end
            if (verdict_valid && !(pop && head_side[5])) begin
                verdict_count <= verdict_count + 4'd1;
            end else if (!verdict_valid && pop && head_side[5]) begin
                verdict_count <= verdict_count - 4'd1;
            end
        end
    end

    // OUTPUT
    assign out_valid = head_known && !head_drop;
    assign out_data = beat_data[beat_read];
    assign out_sop = head_side[6];
    assign out_eop = head_side[5];
    assign out_empty = head_side[4:1];
    assign out_error = head_side[0];
    assign out_gap = head_verdict[14];
    assign out_channel = head_verdict[13:7];
    assign out_offset = head_verdict[6:0];

endmodule
