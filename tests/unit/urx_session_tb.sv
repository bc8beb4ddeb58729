// Unit testbench for the header parser and the session tracker against a model of the context rules.
`timescale 1ns / 1ps

module urx_session_tb;

    localparam CHANNELS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // DUT
    reg          fifo_valid = 1'b0;
    wire         fifo_ready;
    reg  [127:0] fifo_data = 128'd0;
    reg          fifo_sop = 1'b0;
    reg          fifo_eop = 1'b0;
    reg  [3:0]   fifo_empty = 4'd0;
    reg          fifo_error = 1'b0;
    wire         prs_valid;
    wire         prs_ready;
    wire [127:0] prs_data;
    wire         prs_sop;
    wire         prs_eop;
    wire [3:0]   prs_empty;
    wire         prs_error;
    wire         hdr_valid;
    wire         hdr_ok;
    wire [31:0]  hdr_session;
    wire [15:0]  hdr_seq;
    wire         hdr_seq_en;
    wire [6:0]   hdr_offset;
    wire         evt_frame;
    wire         evt_drop_protocol;
    wire         ses_valid;
    reg          ses_ready = 1'b1;
    wire [127:0] ses_data;
    wire         ses_sop;
    wire         ses_eop;
    wire [3:0]   ses_empty;
    wire         ses_error;
    wire [6:0]   ses_offset;
    wire [6:0]   ses_channel;
    wire         ses_gap;
    wire         chan_hint_valid;
    wire [6:0]   chan_hint;
    reg          ctx_req = 1'b0;
    reg          ctx_write = 1'b0;
    reg  [9:0]   ctx_index = 10'd0;
    reg  [63:0]  ctx_wdata = 64'd0;
    wire         ctx_ack;
    wire [63:0]  ctx_rdata;
    wire         evt_drop_session;
    wire         evt_drop_duplicate;
    wire         evt_gap;

    urx_parser u_parser (
        .clk (clk), .rst (rst),
        .fifo_valid (fifo_valid), .fifo_ready (fifo_ready), .fifo_data (fifo_data), .fifo_sop (fifo_sop),
        .fifo_eop (fifo_eop), .fifo_empty (fifo_empty), .fifo_error (fifo_error),
        .prs_valid (prs_valid), .prs_ready (prs_ready), .prs_data (prs_data), .prs_sop (prs_sop),
        .prs_eop (prs_eop), .prs_empty (prs_empty), .prs_error (prs_error),
        .hdr_valid (hdr_valid), .hdr_ok (hdr_ok), .hdr_session (hdr_session), .hdr_seq (hdr_seq),
        .hdr_seq_en (hdr_seq_en), .hdr_offset (hdr_offset),
        .evt_frame (evt_frame), .evt_drop_protocol (evt_drop_protocol)
    );

    urx_session #(.CHANNELS(CHANNELS)) u_session (
        .clk (clk), .rst (rst),
        .prs_valid (prs_valid), .prs_ready (prs_ready), .prs_data (prs_data), .prs_sop (prs_sop),
        .prs_eop (prs_eop), .prs_empty (prs_empty), .prs_error (prs_error),
        .hdr_valid (hdr_valid), .hdr_ok (hdr_ok), .hdr_session (hdr_session), .hdr_seq (hdr_seq),
        .hdr_seq_en (hdr_seq_en), .hdr_offset (hdr_offset),
        .ses_valid (ses_valid), .ses_ready (ses_ready), .ses_data (ses_data), .ses_sop (ses_sop),
        .ses_eop (ses_eop), .ses_empty (ses_empty), .ses_error (ses_error), .ses_offset (ses_offset),
        .ses_channel (ses_channel), .ses_gap (ses_gap),
        .chan_hint_valid (chan_hint_valid), .chan_hint (chan_hint),
        .ctx_req (ctx_req), .ctx_write (ctx_write), .ctx_index (ctx_index), .ctx_wdata (ctx_wdata),
        .ctx_ack (ctx_ack), .ctx_rdata (ctx_rdata),
        .evt_drop_session (evt_drop_session), .evt_drop_duplicate (evt_drop_duplicate), .evt_gap (evt_gap)
    );

    // MODEL STATE
    typedef struct {
        byte unsigned bytes[$];
        int           offset;
        bit           error;
    } frame_t;

    typedef struct {
        byte unsigned bytes[$];
        bit           error;
        int           offset;
        int           channel;
        bit           gap;
    } accepted_t;

    bit [63:0] context_model [0:1023];
    frame_t    sent[$];
    accepted_t expected[$];
    int        expected_hint[$];
    int        errors = 0;
    int        count_frame = 0, count_protocol = 0, count_session = 0, count_duplicate = 0, count_gap = 0;
    int        seen_frame = 0, seen_protocol = 0, seen_session = 0, seen_duplicate = 0, seen_gap = 0;
    int        seen_hint = 0;
    int        frames_out = 0;
    int        ctx_reads_checked = 0;
    int        seed = 1;

    // FRAME BUILDER
    // kind: 0 IPv4, 1 tagged IPv4, 2 IPv6, 3 tagged IPv6. fault: 0 none, 1 EtherType, 2 protocol,
    // 3 IP version or IHL, 4 second tag.
    function automatic frame_t make_frame(int kind, int total, bit [31:0] session, bit seq_flag, bit [15:0] seq_number,
                                          int fault);
        frame_t frame;
        int ip;
        int l2tp;
        bit tag;
        bit v6;
        tag = kind[0];
        v6 = kind[1];
        for (int i = 0; i < 12; i++) begin
            frame.bytes.push_back($urandom_range(0, 255));
        end
        if (tag) begin
            frame.bytes.push_back(8'h81);
            frame.bytes.push_back(8'h00);
            frame.bytes.push_back($urandom_range(0, 255));
            frame.bytes.push_back($urandom_range(0, 255));
        end
        if (fault == 1) begin
            frame.bytes.push_back(8'h08);
            frame.bytes.push_back(8'h06);
        end else if (fault == 4) begin
            frame.bytes.push_back(8'h81);
            frame.bytes.push_back(8'h00);
        end else begin
            frame.bytes.push_back(v6 ? 8'h86 : 8'h08);
            frame.bytes.push_back(v6 ? 8'hDD : 8'h00);
        end
        ip = frame.bytes.size();
        for (int i = 0; i < (v6 ? 40 : 20); i++) begin
            frame.bytes.push_back($urandom_range(0, 255));
        end
        frame.bytes[ip] = v6 ? {4'd6, 4'($urandom_range(0, 15))} : 8'h45;
        if (fault == 3) begin
            frame.bytes[ip] = v6 ? 8'h46 : 8'h46;
        end
        frame.bytes[ip + (v6 ? 6 : 9)] = (fault == 2) ? 8'd17 : 8'd115;
        l2tp = frame.bytes.size();
        for (int i = 0; i < 4; i++) begin
            frame.bytes.push_back(session[31 - 8 * i -: 8]);
        end
        frame.bytes.push_back({1'($urandom), seq_flag, 6'($urandom_range(0, 63))});
        frame.bytes.push_back($urandom_range(0, 255));
        frame.bytes.push_back(seq_number[15:8]);
        frame.bytes.push_back(seq_number[7:0]);
        frame.offset = frame.bytes.size();
        while (frame.bytes.size() < total) begin
            frame.bytes.push_back($urandom_range(0, 255));
        end
        while (frame.bytes.size() > total) begin
            void'(frame.bytes.pop_back());
        end
        frame.error = 1'b0;
        return frame;
    endfunction

    // DRIVER
    int  input_gap_percent = 0;
    int  output_stall_percent = 0;
    longint handshakes = 0;

    task automatic drive_frame(frame_t frame);
        int beats;
        beats = (frame.bytes.size() + 15) / 16;
        sent.push_back(frame);
        for (int beat = 0; beat < beats; beat++) begin
            bit [127:0] data;
            data = 128'd0;
            for (int i = 0; i < 16; i++) begin
                if (beat * 16 + i < frame.bytes.size()) begin
                    data[127 - 8 * i -: 8] = frame.bytes[beat * 16 + i];
                end
            end
            while ($urandom_range(0, 99) < input_gap_percent) begin
                fifo_valid <= 1'b0;
                @(posedge clk);
            end
            fifo_valid <= 1'b1;
            fifo_data <= data;
            fifo_sop <= (beat == 0);
            fifo_eop <= (beat == beats - 1);
            fifo_empty <= (beat == beats - 1) ? 4'((16 - frame.bytes.size() % 16) % 16) : 4'd0;
            fifo_error <= (beat == beats - 1) && frame.error;
            @(posedge clk);
            while (!fifo_ready) begin
                @(posedge clk);
            end
            handshakes++;
        end
        fifo_valid <= 1'b0;
    endtask

    // RECORD MODEL
    // Each record is applied when the parser emits it, which is the order in which the tracker
    // applies them, and a context access is applied when it is acknowledged.
    function automatic void apply_record(bit ok);
        frame_t frame;
        accepted_t accepted;
        bit [31:0] session;
        bit seq_flag;
        bit [15:0] seq_number;
        bit [63:0] ctx_word;
        bit [15:0] difference;
        bit known;
        bit gap;
        int ip;
        int l2tp;
        frame = sent.pop_front();
        if (!ok) begin
            count_protocol++;
            return;
        end
        l2tp = frame.offset - 8;
        session = {frame.bytes[l2tp], frame.bytes[l2tp + 1], frame.bytes[l2tp + 2], frame.bytes[l2tp + 3]};
        seq_flag = frame.bytes[l2tp + 4][6];
        seq_number = {frame.bytes[l2tp + 6], frame.bytes[l2tp + 7]};
        ctx_word = context_model[session[9:0]];
        known = ctx_word[63] && ctx_word[62:41] == session[31:10] && ctx_word[40:34] < CHANNELS;
        if (!known) begin
            count_session++;
            return;
        end
        gap = 1'b0;
        if (seq_flag) begin
            difference = seq_number - ctx_word[33:18];
            if (ctx_word[17] && difference[15]) begin
                count_duplicate++;
                return;
            end
            if (ctx_word[17] && difference != 0) begin
                gap = 1'b1;
                count_gap++;
                if (ctx_word[15:0] != 16'hFFFF) begin
                    ctx_word[15:0] = ctx_word[15:0] + 1;
                end
            end
            ctx_word[33:18] = seq_number + 1;
            ctx_word[17] = 1'b1;
            context_model[session[9:0]] = ctx_word;
        end
        accepted.bytes = frame.bytes;
        accepted.error = frame.error;
        accepted.offset = frame.offset;
        accepted.channel = ctx_word[40:34];
        accepted.gap = gap;
        expected.push_back(accepted);
        expected_hint.push_back(ctx_word[40:34]);
    endfunction

    // MONITORS
    accepted_t current;
    int        beat_number = 0;
    bit        in_frame = 0;

    always @(posedge clk) begin
        if (!rst) begin
            ses_ready <= ($urandom_range(0, 99) >= output_stall_percent);
            if (hdr_valid) begin
                apply_record(hdr_ok);
            end
            if (evt_frame) seen_frame++;
            if (evt_drop_protocol) seen_protocol++;
            if (evt_drop_session) seen_session++;
            if (evt_drop_duplicate) seen_duplicate++;
            if (evt_gap) seen_gap++;
            if (chan_hint_valid) begin
                if (expected_hint.size() == 0 || expected_hint.pop_front() != chan_hint) begin
                    $display("ERROR: channel hint %0d not expected", chan_hint);
                    errors++;
                end
                seen_hint++;
            end
            if (ctx_ack) begin
                if (ctx_write) begin
                    context_model[ctx_index] = ctx_wdata;
                end else begin
                    ctx_reads_checked++;
                    if (ctx_rdata != context_model[ctx_index]) begin
                        $display("ERROR: ctx_word %0d read %h, model %h", ctx_index, ctx_rdata, context_model[ctx_index]);
                        errors++;
                    end
                end
            end
            if (ses_valid && ses_ready) begin
                check_beat();
            end
        end
    end

    task automatic check_beat();
        int beats;
        bit [127:0] want;
        if (ses_sop) begin
            if (expected.size() == 0) begin
                $display("ERROR: frame out that was not accepted");
                errors++;
                return;
            end
            current = expected.pop_front();
            beat_number = 0;
            frames_out++;
            if (ses_offset != current.offset || ses_channel != current.channel || ses_gap != current.gap) begin
                $display("ERROR: frame %0d fields offset %0d/%0d channel %0d/%0d gap %0d/%0d", frames_out,
                         ses_offset, current.offset, ses_channel, current.channel, ses_gap, current.gap);
                errors++;
            end
        end
        beats = (current.bytes.size() + 15) / 16;
        want = 128'd0;
        for (int i = 0; i < 16; i++) begin
            if (beat_number * 16 + i < current.bytes.size()) begin
                want[127 - 8 * i -: 8] = current.bytes[beat_number * 16 + i];
            end
        end
        if (ses_data != want || ses_eop != (beat_number == beats - 1) || ses_sop != (beat_number == 0)) begin
            $display("ERROR: frame %0d beat %0d differs", frames_out, beat_number);
            errors++;
        end
        if (ses_eop && (ses_empty != 4'((16 - current.bytes.size() % 16) % 16) || ses_error != current.error)) begin
            $display("ERROR: frame %0d end fields differ", frames_out);
            errors++;
        end
        beat_number++;
    endtask

    // CONTEXT ACCESS
    task automatic context_access(bit write, int index, bit [63:0] value);
        @(posedge clk);
        ctx_req <= 1'b1;
        ctx_write <= write;
        ctx_index <= 10'(index);
        ctx_wdata <= value;
        @(posedge clk);
        while (!ctx_ack) begin
            @(posedge clk);
        end
        ctx_req <= 1'b0;
    endtask

    function automatic bit [63:0] make_context(int index, int channel, bit [15:0] expected_seq);
        return {1'b1, 22'(index * 7 + 3), 7'(channel), expected_seq, 1'b0, 1'b0, 16'd0};
    endfunction

    function automatic bit [31:0] session_id(int index);
        return {22'(index * 7 + 3), 10'(index)};
    endfunction

    // SEQUENCES
    bit [15:0] next_seq [0:1023];
    int        active = 24;

    function automatic bit [15:0] pick_sequence(int index, int mode);
        bit [15:0] value;
        case (mode)
            1: value = next_seq[index] + 16'($urandom_range(1, 5));
            2: value = next_seq[index] - 16'($urandom_range(1, 3));
            default: value = next_seq[index];
        endcase
        if (mode != 2) begin
            next_seq[index] = value + 1;
        end
        return value;
    endfunction

    task automatic run_traffic(string name, int count, int total_min, int total_max, bit faults, bit same_session);
        longint start_cycle;
        longint start_handshakes;
        longint cycles;
        start_cycle = cycle;
        start_handshakes = handshakes;
        for (int i = 0; i < count; i++) begin
            int index;
            int kind;
            int fault;
            int mode;
            bit [31:0] session;
            frame_t frame;
            index = same_session ? 5 : $urandom_range(0, active - 1);
            kind = $urandom_range(0, 3);
            fault = 0;
            mode = 0;
            session = session_id(index);
            if (faults) begin
                case ($urandom_range(0, 19))
                    0: fault = $urandom_range(1, 4);
                    1: session[31:10] = session[31:10] + 1;
                    2: session = session_id(active + $urandom_range(0, 100));
                    3: mode = 1;
                    4: mode = 2;
                    default: mode = 0;
                endcase
            end
            frame = make_frame(kind, $urandom_range(total_min, total_max), session,
                               ($urandom_range(0, 9) != 0) || same_session, pick_sequence(index, mode), fault);
            if (faults && $urandom_range(0, 9) == 0) begin
                frame.error = 1'b1;
            end
            drive_frame(frame);
        end
        repeat (30) @(posedge clk);
        cycles = cycle - start_cycle - 30;
        $display("%-40s frames %0d beats %0d cycles %0d beats/cycle %0.3f", name, count,
                 handshakes - start_handshakes, cycles, real'(handshakes - start_handshakes) / real'(cycles));
    endtask

    longint cycle = 0;

    always @(posedge clk) begin
        cycle++;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // CONTEXTS
        for (int i = 0; i < 1024; i++) begin
            context_model[i] = 64'd0;
            next_seq[i] = 16'($urandom);
        end
        for (int i = 0; i < 1024; i++) begin
            context_access(1'b1, i, (i < active) ? make_context(i, (i == 7) ? 70 : i % 64, 16'd0) : 64'd0);
        end

        // BACK TO BACK MINIMUM FRAMES
        input_gap_percent = 0;
        output_stall_percent = 0;
        run_traffic("64-byte frames, random sessions", 400, 64, 64, 0, 0);
        run_traffic("64-byte frames, one session", 400, 64, 64, 0, 1);
        run_traffic("66 to 80-byte frames, one session", 400, 66, 80, 0, 1);

        // FAULTS AND GAPS
        run_traffic("faults, 64 to 400 bytes", 600, 40, 400, 1, 0);
        input_gap_percent = 20;
        output_stall_percent = 30;
        run_traffic("faults, stalls", 600, 40, 400, 1, 0);

        // CONTEXT ACCESS AGAINST TRAFFIC
        input_gap_percent = 0;
        output_stall_percent = 0;
        fork
            run_traffic("traffic with context accesses", 800, 64, 200, 1, 0);
            begin
                repeat (200) begin
                    int index;
                    repeat ($urandom_range(5, 40)) @(posedge clk);
                    index = ($urandom_range(0, 3) == 0) ? 5 : $urandom_range(0, active - 1);
                    if ($urandom_range(0, 2) == 0) begin
                        context_access(1'b1, index, make_context(index, index % 64, next_seq[index]));
                    end else begin
                        context_access(1'b0, index, 64'd0);
                    end
                end
            end
        join
        repeat (50) @(posedge clk);

        if (expected.size() != 0) begin
            $display("ERROR: %0d accepted frames did not come out", expected.size());
            errors++;
        end
        if (seen_protocol != count_protocol || seen_session != count_session || seen_duplicate != count_duplicate ||
            seen_gap != count_gap || seen_frame != handshakes_frames()) begin
            $display("ERROR: events protocol %0d/%0d session %0d/%0d duplicate %0d/%0d gap %0d/%0d frame %0d",
                     seen_protocol, count_protocol, seen_session, count_session, seen_duplicate, count_duplicate,
                     seen_gap, count_gap, seen_frame);
            errors++;
        end
        $display("frames out %0d, protocol drops %0d, session drops %0d, duplicates %0d, gaps %0d, context reads %0d",
                 frames_out, seen_protocol, seen_session, seen_duplicate, seen_gap, ctx_reads_checked);
        if (errors == 0) begin
            $display("PASS urx_session_tb");
        end else begin
            $display("FAIL urx_session_tb: %0d errors", errors);
        end
        $finish;
    end

    int frames_driven = 0;

    always @(posedge clk) begin
        if (fifo_valid && fifo_ready && fifo_sop) begin
            frames_driven++;
        end
    end

    function automatic int handshakes_frames();
        return frames_driven;
    endfunction

endmodule
