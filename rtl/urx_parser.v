// Header parser that checks the Ethernet, IP and L2TPv3 headers and emits one record a frame.
module urx_parser (
    input  wire         clk,
    input  wire         rst,
    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [127:0] fifo_data,
    input  wire         fifo_sop,
    input  wire         fifo_eop,
    input  wire [3:0]   fifo_empty,
    input  wire         fifo_error,
    output wire         prs_valid,
    input  wire         prs_ready,
    output wire [127:0] prs_data,
    output wire         prs_sop,
    output wire         prs_eop,
    output wire [3:0]   prs_empty,
    output wire         prs_error,
    output wire         hdr_valid,
    output wire         hdr_ok,
    output wire [31:0]  hdr_session,
    output wire [15:0]  hdr_seq,
    output wire         hdr_seq_en,
    output wire [6:0]   hdr_offset,
    output reg          evt_frame,
    output reg          evt_drop_protocol
);

    localparam [15:0] TYPE_IPV4 = 16'h0800;
    localparam [15:0] TYPE_IPV6 = 16'h86DD;
    localparam [15:0] TYPE_VLAN = 16'h8100;
    localparam [7:0] PROTOCOL_L2TP = 8'd115;

    // BEAT STREAM
    wire handshake;

    assign prs_valid = fifo_valid && !rst;
    assign fifo_ready = prs_ready && !rst;
    assign prs_data = fifo_data;
    assign prs_sop = fifo_sop;
    assign prs_eop = fifo_eop;
    assign prs_empty = fifo_empty;
    assign prs_error = fifo_error;
    assign handshake = fifo_valid && fifo_ready;

    // BYTES OF THE BEAT
    wire [7:0] data_byte [0:15];

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_byte
            assign data_byte[byte_index] = fifo_data[127 - 8 * byte_index -: 8];
        end
    endgenerate

    // BEAT POSITION
    reg  [2:0] beat_count;  // beats of the frame already taken, saturates at 5
    wire [2:0] beat_index;

    assign beat_index = fifo_sop ? 3'd0 : beat_count;

    always @(posedge clk) begin
        if (rst) begin
            beat_count <= 3'd0;
        end else if (handshake && fifo_sop) begin
            beat_count <= 3'd1;
        end else if (handshake && beat_count != 3'd5) begin
            beat_count <= beat_count + 3'd1;
        end
    end

    // FIELD CHECKS
    reg        vlan_tagged;
    reg        ipv6;
    reg        checks_ok;
    wire [15:0] type_outer;
    wire [15:0] type_inner;
    wire       first_ok;
    wire       second_ok;
    wire       inner_ipv4;
    wire       inner_ipv6;

    assign type_outer = {data_byte[12], data_byte[13]};
    assign type_inner = {data_byte[0], data_byte[1]};
    assign first_ok = (type_outer == TYPE_IPV4 && data_byte[14] == 8'h45) ||
                      (type_outer == TYPE_IPV6 && data_byte[14][7:4] == 4'd6) ||
                      (type_outer == TYPE_VLAN);
    assign inner_ipv4 = (type_inner == TYPE_IPV4) && (data_byte[2] == 8'h45) && (data_byte[11] == PROTOCOL_L2TP);
    assign inner_ipv6 = (type_inner == TYPE_IPV6) && (data_byte[2][7:4] == 4'd6) && (data_byte[8] == PROTOCOL_L2TP);
    assign second_ok = vlan_tagged ? (inner_ipv4 || inner_ipv6) :
                       ipv6 ? (data_byte[4] == PROTOCOL_L2TP) : (data_byte[7] == PROTOCOL_L2TP);

    always @(posedge clk) begin
        if (handshake && beat_index == 3'd0) begin
            vlan_tagged <= (type_outer == TYPE_VLAN);
            ipv6 <= (type_outer == TYPE_IPV6);
            checks_ok <= first_ok;
        end
        if (handshake && beat_index == 3'd1) begin
            if (vlan_tagged) begin
                ipv6 <= (type_inner == TYPE_IPV6);
            end
            checks_ok <= checks_ok && second_ok;
        end
    end

    // SESSION AND SEQUENCE FIELDS
    reg  [31:0] session_held;
    reg  [15:0] sequence_held;
    reg         sequenced_held;
    wire        ipv4_fields;
    wire        ipv6_fields;
    wire        ipv6_late_sequence;
    wire [31:0] session_live;
    wire [15:0] sequence_live;
    wire        sequenced_live;

    assign ipv4_fields = (beat_index == 3'd2) && !ipv6;
    assign ipv6_fields = (beat_index == 3'd3) && ipv6;
    assign ipv6_late_sequence = (beat_index == 3'd4) && ipv6 && vlan_tagged;

    assign session_live = ipv6 ?
        (vlan_tagged ? {data_byte[10], data_byte[11], data_byte[12], data_byte[13]} :
                  {data_byte[6], data_byte[7], data_byte[8], data_byte[9]}) :
        (vlan_tagged ? {data_byte[6], data_byte[7], data_byte[8], data_byte[9]} :
                  {data_byte[2], data_byte[3], data_byte[4], data_byte[5]});
    assign sequenced_live = ipv6 ?
        (vlan_tagged ? data_byte[14][6] : data_byte[10][6]) :
        (vlan_tagged ? data_byte[10][6] : data_byte[6][6]);
    assign sequence_live = ipv6_late_sequence ? {data_byte[0], data_byte[1]} :
                           (ipv6 || vlan_tagged) ? {data_byte[12], data_byte[13]} : {data_byte[8], data_byte[9]};

    always @(posedge clk) begin
        if (handshake && (ipv4_fields || ipv6_fields)) begin
            session_held <= session_live;
            sequenced_held <= sequenced_live;
        end
        if (handshake && (ipv4_fields || (ipv6_fields && !vlan_tagged) || ipv6_late_sequence)) begin
            sequence_held <= sequence_live;
        end
    end

    // HEADER RECORD
    // A frame below 60 bytes, or an untagged IPv6 frame below 62, is treated as one that ends in its
    // header. Accepted frames then have at least four beats, which keeps their records at least four
    // cycles apart, as the context read-modify-write needs.
    wire runt;
    wire short_tagged_ipv6;

    assign runt = fifo_eop && (beat_index < 3'd3 || (beat_index == 3'd3 && fifo_empty > (ipv6 ? 4'd2 : 4'd4)));
    assign short_tagged_ipv6 = ipv6 && vlan_tagged && (beat_index == 3'd3 || (fifo_eop && fifo_empty == 4'd15));
    assign hdr_valid = handshake && (beat_index == 3'd4 || (fifo_eop && beat_index < 3'd4));
    assign hdr_ok = checks_ok && !runt && !short_tagged_ipv6;
    assign hdr_session = ipv6_fields ? session_live : session_held;
    assign hdr_seq_en = ipv6_fields ? sequenced_live : sequenced_held;
    assign hdr_seq = (ipv6_fields || ipv6_late_sequence) ? sequence_live : sequence_held;
    assign hdr_offset = 7'd42 + (vlan_tagged ? 7'd4 : 7'd0) + (ipv6 ? 7'd20 : 7'd0);

    // EVENTS
    always @(posedge clk) begin
        if (rst) begin
            evt_frame <= 1'b0;
            evt_drop_protocol <= 1'b0;
        end else begin
            evt_frame <= handshake && fifo_sop;
            evt_drop_protocol <= hdr_valid && !hdr_ok;
        end
    end

endmodule
