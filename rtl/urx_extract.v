// Segment extractor that walks the segment headers of a frame and realigns each segment to the beat.
module urx_extract (
    input  wire         clk,
    input  wire         rst,
    input  wire         ses_valid,
    output wire         ses_ready,
    input  wire [127:0] ses_data,
    input  wire         ses_sop,
    input  wire         ses_eop,
    input  wire [3:0]   ses_empty,
    input  wire         ses_error,
    input  wire [6:0]   ses_offset,
    input  wire [6:0]   ses_channel,
    input  wire         ses_gap,
    output wire         seg_valid,
    input  wire         seg_ready,
    output wire [127:0] seg_data,
    output wire         seg_start,
    output wire         seg_end,
    output wire [3:0]   seg_empty,
    output wire [6:0]   seg_channel,
    output wire [13:0]  seg_sid,
    output wire [23:0]  seg_minislot,
    output wire         seg_first,
    output wire         seg_last,
    output wire         seg_gap,
    output wire         seg_error,
    output reg          evt_bad_segment
);

    localparam [1:0] MODE_START = 2'd0;
    localparam [1:0] MODE_HEADER = 2'd1;
    localparam [1:0] MODE_DATA = 2'd2;
    localparam [1:0] MODE_PAD = 2'd3;

    // WINDOW OF FOUR BEATS
    // Slot 0 holds the oldest beat and the steps look at slots 0 to 2. Slot 3 only buffers, so
    // that the registered ready can stay high while a step drops one slot. position counts bytes
    // from the start of slot 0 and may run past the window while a frame header or a bad
    // segment is skipped.
    reg  [127:0] slot_data [0:3];
    reg  [3:0]   slot_valid;
    reg  [3:0]   slot_eop;
    reg  [3:0]   slot_empty [0:3];
    reg  [3:0]   slot_error;
    reg  [6:0]   position;
    reg  [13:0]  remaining;
    reg  [1:0]   mode;
    reg  [6:0]   next_offset;
    reg  [6:0]   next_channel;
    reg          next_gap;
    reg  [6:0]   frame_channel;
    reg          frame_gap;
    reg          intake_ready;

    // OUTPUT REGISTER
    reg          out_valid;
    reg  [127:0] out_data;
    reg          out_start;
    reg          out_end;
    reg  [3:0]   out_empty;
    reg  [6:0]   out_channel;
    reg  [13:0]  out_sid;
    reg  [23:0]  out_minislot;
    reg          out_first;
    reg          out_last;
    reg          out_gap;
    reg          out_error;

    wire advance;
    wire intake;

    assign advance = !out_valid || seg_ready;
    assign ses_ready = intake_ready && !rst;
    assign intake = ses_valid && ses_ready;

    // FRAME END IN THE WINDOW
    wire [1:0] valid_count;
    wire [2:0] total_count;
    wire       has_end;
    wire [1:0] end_slot;
    wire [3:0] end_empty;
    wire       end_error;
    wire [5:0] window_bytes;
    wire [6:0] left_raw;
    wire [5:0] left;

    assign valid_count = slot_valid[2] ? 2'd3 : slot_valid[1] ? 2'd2 : slot_valid[0] ? 2'd1 : 2'd0;
    assign total_count = slot_valid[3] ? 3'd4 : {1'b0, valid_count};
    assign has_end = |(slot_valid[2:0] & slot_eop[2:0]);
    assign end_slot = (slot_valid[0] && slot_eop[0]) ? 2'd0 : (slot_valid[1] && slot_eop[1]) ? 2'd1 : 2'd2;
    assign end_empty = slot_empty[end_slot];
    assign end_error = slot_error[end_slot];
    assign window_bytes = has_end ? ({end_slot, 4'd0} + 6'd16 - {2'd0, end_empty}) : {valid_count, 4'd0};
    assign left_raw = {1'b0, window_bytes} - position;
    assign left = left_raw[6] ? 6'd0 : left_raw[5:0];

    // HEADER AT POSITION
    wire [255:0] header_pair;
    wire [6:0]   header_shift;
    wire         field_first;
    wire         field_last;
    wire [13:0]  field_length;
    wire [13:0]  field_sid;
    wire [23:0]  field_minislot;

    assign header_pair = {slot_data[0], slot_data[1]};
    assign header_shift = {position[3:0], 3'd0};
    assign field_first = header_pair[255 - header_shift];
    assign field_last = header_pair[254 - header_shift];
    assign field_length = header_pair[253 - header_shift -: 14];
    assign field_sid = header_pair[237 - header_shift -: 14];
    assign field_minislot = header_pair[215 - header_shift -: 24];

    // DATA AT POSITION OR AFTER THE HEADER
    wire         data_base;
    wire [3:0]   data_rotate;
    wire [255:0] data_pair;
    wire [127:0] data_shifted;

    assign data_base = (mode == MODE_HEADER) && position[3];
    assign data_rotate = (mode == MODE_HEADER) ? {~position[3], position[2:0]} : position[3:0];
    assign data_pair = data_base ? {slot_data[1], slot_data[2]} : {slot_data[0], slot_data[1]};
    assign data_shifted = data_pair[255 - {data_rotate, 3'd0} -: 128];

    // HEADER STEP
    wire        skipping;
    wire        header_ready;
    wire        list_end;
    wire        bad_segment;
    wire        header_step;
    wire [5:0]  header_avail;
    wire        header_short;
    wire        header_last;
    wire        header_cut;
    wire [4:0]  header_count;

    assign skipping = (position[6:4] != 3'd0);
    assign header_ready = has_end || slot_valid[2] || (slot_valid[1] && position[3:0] <= 4'd8);
    assign list_end = (has_end && left <= 6'd8) || (field_length == 14'd0);
    assign bad_segment = !list_end && (field_length < 14'd16);
    assign header_step = advance && (mode == MODE_HEADER) && !skipping && header_ready;
    assign header_avail = left - 6'd8;
    assign header_short = has_end && header_avail < 6'd16;
    assign header_count = header_short ? header_avail[4:0] : 5'd16;
    assign header_last = (field_length == 14'd16) || (has_end && header_avail <= 6'd16);
    assign header_cut = has_end && (header_short || (header_avail == 6'd16 && field_length != 14'd16));

    // DATA STEP
    wire        data_ready;
    wire        data_step;
    wire        data_short;
    wire [4:0]  data_count;
    wire        data_last;
    wire        data_cut;

    assign data_ready = has_end || slot_valid[1] || (slot_valid[0] && ({1'b0, remaining} + {8'd0, position}) <= 15'd16);
    assign data_step = advance && (mode == MODE_DATA) && data_ready;
    assign data_short = has_end && ({8'd0, left} < remaining) && (left <= 6'd16);
    assign data_count = data_short ? left[4:0] : (remaining < 14'd16) ? remaining[4:0] : 5'd16;
    assign data_last = (remaining <= 14'd16) || data_short;
    assign data_cut = data_short;

    // BEAT EMISSION
    wire       emit;
    wire       emit_segment;
    wire       emit_last;
    wire       emit_cut;
    wire [4:0] emit_count;
    wire [6:0] emit_end;
    wire [5:0] emit_rest;
    wire       emit_rest_zero;
    wire       emit_finish;
    wire       end_in_last_beat;

    assign emit_segment = header_step && !list_end && !bad_segment;
    assign emit = emit_segment || data_step;
    assign emit_last = header_step ? header_last : data_last;
    assign emit_cut = header_step ? header_cut : data_cut;
    assign emit_count = header_step ? header_count : data_count;
    assign emit_end = position + (header_step ? 7'd8 : 7'd0) + {2'd0, emit_count};
    assign emit_rest = left - (header_step ? 6'd8 : 6'd0) - {1'b0, emit_count};
    assign emit_rest_zero = has_end && (emit_rest == 6'd0);
    assign emit_finish = emit_rest_zero || emit_cut || (has_end && emit_last && emit_rest <= 6'd8);
    assign end_in_last_beat = has_end && (emit_end > {1'b0, end_slot, 4'd0});

    // CONSUMPTION AND SLOT DROPS
    // The slot drop is kept independent of the segment length field, which arrives late through
    // the header rotate. A frame whose last bytes are all consumed drops its end slot at once,
    // and any other finish leaves that to the pad step in the next cycle.
    reg  [6:0] position_next;
    reg  [1:0] drop;
    reg  [1:0] mode_next;
    wire [1:0] skip_drop;
    wire [1:0] pad_drop;
    wire       header_tail;

    assign skip_drop = (position[6:5] != 2'd0) ? ((valid_count >= 2'd2) ? 2'd2 : valid_count) :
                       (valid_count != 2'd0) ? 2'd1 : 2'd0;
    assign pad_drop = has_end ? ((end_slot == 2'd0) ? 2'd1 : 2'd2) : ((valid_count >= 2'd2) ? 2'd2 : valid_count);
    assign header_tail = has_end && (left <= 6'd8);

    // A finished frame drops its slots up to the end slot. When the next frame's first beat is
    // already behind it, its walk starts in the same cycle to keep one frame every four cycles.
    reg        finish;
    wire       follow_valid;

    assign follow_valid = slot_valid[end_slot + 2'd1];

    always @(*) begin
        position_next = position;
        drop = 2'd0;
        mode_next = mode;
        finish = 1'b0;
        if (!advance) begin
            drop = 2'd0;
        end else if (mode == MODE_START) begin
            if (slot_valid[0]) begin
                position_next = next_offset;
                mode_next = MODE_HEADER;
            end
        end else if (mode == MODE_PAD) begin
            drop = pad_drop;
            finish = has_end && end_slot < pad_drop;
        end else if (mode == MODE_HEADER && skipping) begin
            if (has_end && end_slot < skip_drop) begin
                drop = end_slot + 2'd1;
                finish = 1'b1;
            end else begin
                drop = skip_drop;
                position_next = position - {1'b0, skip_drop, 4'd0};
            end
        end else if (header_step && header_tail) begin
            if (end_slot != 2'd2) begin
                drop = end_slot + 2'd1;
                finish = 1'b1;
            end else begin
                mode_next = MODE_PAD;
            end
        end else if (header_step && list_end) begin
            mode_next = MODE_PAD;
        end else if (header_step && bad_segment) begin
            position_next = position + 7'd8 + {3'd0, field_length[3:0]};
        end else if (emit) begin
            if (emit_rest_zero && end_slot != 2'd2) begin
                drop = end_slot + 2'd1;
                finish = 1'b1;
            end else begin
                drop = emit_end[5:4];
                position_next = {3'd0, emit_end[3:0]};
                if (emit_finish) begin
                    mode_next = MODE_PAD;
                end else if (emit_last) begin
                    mode_next = MODE_HEADER;
                end else begin
                    mode_next = MODE_DATA;
                end
            end
        end
        if (finish && follow_valid) begin
            position_next = next_offset;
            mode_next = MODE_HEADER;
        end else if (finish) begin
            mode_next = MODE_START;
        end
    end

    // WINDOW UPDATE
    wire [2:0] kept;
    wire [2:0] fill_next;

    assign kept = total_count - {1'b0, drop};
    assign fill_next = kept + {2'd0, intake};

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 4'd0;
            intake_ready <= 1'b0;
            mode <= MODE_START;
        end else begin
            slot_valid[0] <= (kept > 3'd0) || intake;
            slot_valid[1] <= (kept > 3'd1) || (intake && kept == 3'd1);
            slot_valid[2] <= (kept > 3'd2) || (intake && kept == 3'd2);
            slot_valid[3] <= (kept > 3'd3) || (intake && kept == 3'd3);
            intake_ready <= (fill_next < 3'd4);
            mode <= mode_next;
        end
        position <= position_next;
    end

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_slot
            always @(posedge clk) begin
                if (intake && kept == slot_index) begin
                    slot_data[slot_index] <= ses_data;
                    slot_eop[slot_index] <= ses_eop;
                    slot_empty[slot_index] <= ses_empty;
                    slot_error[slot_index] <= ses_error;
                end else if (slot_index + drop < 4) begin
                    slot_data[slot_index] <= slot_data[slot_index + drop];
                    slot_eop[slot_index] <= slot_eop[slot_index + drop];
                    slot_empty[slot_index] <= slot_empty[slot_index + drop];
                    slot_error[slot_index] <= slot_error[slot_index + drop];
                end
            end
        end
    endgenerate

    // FRAME FIELDS
    always @(posedge clk) begin
        if (intake && ses_sop) begin
            next_offset <= ses_offset;
            next_channel <= ses_channel;
            next_gap <= ses_gap;
        end
        if ((advance && mode == MODE_START && slot_valid[0]) || (finish && follow_valid)) begin
            frame_channel <= next_channel;
            frame_gap <= next_gap;
        end
    end

    // SEGMENT LENGTH
    always @(posedge clk) begin
        if (emit_segment) begin
            remaining <= field_length - 14'd16;
        end else if (data_step) begin
            remaining <= remaining - 14'd16;
        end
    end

    // OUTPUT
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            evt_bad_segment <= 1'b0;
        end else begin
            if (emit) begin
                out_valid <= 1'b1;
            end else if (seg_ready) begin
                out_valid <= 1'b0;
            end
            evt_bad_segment <= header_step && bad_segment;
        end
        if (emit) begin
            out_data <= data_shifted;
            out_start <= header_step;
            out_end <= emit_last;
            out_empty <= emit_last ? 4'd0 - emit_count[3:0] : 4'd0;
            out_error <= emit_last && (emit_cut || (end_in_last_beat && end_error));
            out_channel <= frame_channel;
            out_gap <= frame_gap;
        end
        if (emit_segment) begin
            out_sid <= field_sid;
            out_minislot <= field_minislot;
            out_first <= field_first;
            out_last <= field_last;
        end
    end

    assign seg_valid = out_valid;
    assign seg_data = out_data;
    assign seg_start = out_start;
    assign seg_end = out_end;
    assign seg_empty = out_empty;
    assign seg_channel = out_channel;
    assign seg_sid = out_sid;
    assign seg_minislot = out_minislot;
    assign seg_first = out_first;
    assign seg_last = out_last;
    assign seg_gap = out_gap;
    assign seg_error = out_error;

endmodule
