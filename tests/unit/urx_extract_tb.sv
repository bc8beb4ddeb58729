// Unit testbench for the segment extractor against a byte-level model of the segment walk.
`timescale 1ns / 1ps

module urx_extract_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // DUT
    reg          ses_valid = 1'b0;
    wire         ses_ready;
    reg  [127:0] ses_data = 128'd0;
    reg          ses_sop = 1'b0;
    reg          ses_eop = 1'b0;
    reg  [3:0]   ses_empty = 4'd0;
    reg          ses_error = 1'b0;
    reg  [6:0]   ses_offset = 7'd0;
    reg  [6:0]   ses_channel = 7'd0;
    reg          ses_gap = 1'b0;
    wire         seg_valid;
    reg          seg_ready = 1'b1;
    wire [127:0] seg_data;
    wire         seg_start;
    wire         seg_end;
    wire [3:0]   seg_empty;
    wire [6:0]   seg_channel;
    wire [13:0]  seg_sid;
    wire [23:0]  seg_minislot;
    wire         seg_first;
    wire         seg_last;
    wire         seg_gap;
    wire         seg_error;
    wire         evt_bad_segment;

    urx_extract dut (.*);

    // FRAME BUILDER
    typedef struct {
        byte unsigned bytes[$];
        int           offset;
        int           channel;
        bit           gap;
        bit           error;
    } frame_t;

    typedef struct {
        byte unsigned data[$];
        int           channel;
        int           sid;
        int           minislot;
        bit           first;
        bit           last;
        bit           gap;
        bit           error;
    } segment_t;

    frame_t   frames[$];
    segment_t expected[$];
    int       expected_bad = 0;
    int       seen_bad = 0;
    int       errors = 0;
    int       segments_checked = 0;
    int       seed = 1;

    function automatic int offset_of(int kind);
        case (kind)
            0: return 42;
            1: return 46;
            2: return 62;
            default: return 66;
        endcase
    endfunction

    // Appends a segment header and its data bytes.
    function automatic void add_segment(ref byte unsigned bytes[$], input int length, input int sid, input int minislot,
                                        input bit first, input bit last);
        bit [63:0] header;
        header = {first, last, length[13:0], 2'b00, sid[13:0], 8'h00, minislot[23:0]};
        for (int i = 0; i < 8; i++) begin
            bytes.push_back(header[63 - 8 * i -: 8]);
        end
        for (int i = 0; i < length; i++) begin
            bytes.push_back($urandom_range(0, 255));
        end
    endfunction

    // Walks a frame the way the specification describes and queues the segments it yields.
    function automatic void model(frame_t frame);
        int position;
        int total;
        int eop_start;
        total = frame.bytes.size();
        eop_start = ((total - 1) / 16) * 16;
        position = frame.offset;
        while (total - position > 8) begin
            bit [63:0] header;
            int length;
            int start;
            int count;
            segment_t segment;
            for (int i = 0; i < 8; i++) begin
                header[63 - 8 * i -: 8] = frame.bytes[position + i];
            end
            length = header[61:48];
            if (length == 0) begin
                break;
            end
            if (length < 16) begin
                expected_bad++;
                position = position + 8 + length;
                continue;
            end
            start = position + 8;
            count = (total - start < length) ? total - start : length;
            segment.data = {};
            for (int i = 0; i < count; i++) begin
                segment.data.push_back(frame.bytes[start + i]);
            end
            segment.channel = frame.channel;
            segment.sid = header[45:32];
            segment.minislot = header[23:0];
            segment.first = header[63];
            segment.last = header[62];
            segment.gap = frame.gap;
            segment.error = (count < length) || (frame.error && start + count - 1 >= eop_start);
            expected.push_back(segment);
            position = start + count;
            if (count < length) begin
                break;
            end
        end
    endfunction

    // Builds a frame of the given kind filled with segments of the given lengths, then padding.
    function automatic frame_t make_frame(int kind, int total, int min_length, int max_length, int bad_percent);
        frame_t frame;
        frame.offset = offset_of(kind);
        frame.channel = $urandom_range(0, 63);
        frame.gap = $urandom_range(0, 1);
        frame.error = 1'b0;
        for (int i = 0; i < frame.offset; i++) begin
            frame.bytes.push_back($urandom_range(0, 255));
        end
        while (frame.bytes.size() + 8 + min_length <= total) begin
            int length;
            if ($urandom_range(0, 99) < bad_percent) begin
                length = $urandom_range(1, 15);
            end else begin
                length = $urandom_range(min_length, max_length);
            end
            if (frame.bytes.size() + 8 + length > total && $urandom_range(0, 3) != 0) begin
                length = total - frame.bytes.size() - 8;
                if (length < 16) begin
                    break;
                end
            end
            add_segment(frame.bytes, length, $urandom_range(0, 16383), $urandom, $urandom_range(0, 1), $urandom_range(0, 1));
        end
        while (frame.bytes.size() < total) begin
            frame.bytes.push_back(8'h00);
        end
        while (frame.bytes.size() > total) begin
            void'(frame.bytes.pop_back());
        end
        return frame;
    endfunction

    // DRIVER
    int input_gap_percent = 0;
    int output_stall_percent = 0;
    longint beats_in = 0;
    longint beats_out = 0;
    longint busy_cycles = 0;

    task automatic drive_frame(frame_t frame);
        int beats;
        beats = (frame.bytes.size() + 15) / 16;
        for (int beat = 0; beat < beats; beat++) begin
            bit [127:0] data;
            data = 128'd0;
            for (int i = 0; i < 16; i++) begin
                if (beat * 16 + i < frame.bytes.size()) begin
                    data[127 - 8 * i -: 8] = frame.bytes[beat * 16 + i];
                end
            end
            while ($urandom_range(0, 99) < input_gap_percent) begin
                ses_valid <= 1'b0;
                @(posedge clk);
            end
            ses_valid <= 1'b1;
            ses_data <= data;
            ses_sop <= (beat == 0);
            ses_eop <= (beat == beats - 1);
            ses_empty <= (beat == beats - 1) ? 4'((16 - frame.bytes.size() % 16) % 16) : 4'd0;
            ses_error <= (beat == beats - 1) && frame.error;
            ses_offset <= 7'(frame.offset);
            ses_channel <= 7'(frame.channel);
            ses_gap <= frame.gap;
            @(posedge clk);
            while (!ses_ready) begin
                @(posedge clk);
            end
            beats_in++;
        end
        ses_valid <= 1'b0;
    endtask

    // MONITOR
    segment_t current;
    bit       in_segment = 0;

    always @(posedge clk) begin
        if (!rst) begin
            seg_ready <= ($urandom_range(0, 99) >= output_stall_percent);
            if (evt_bad_segment) begin
                seen_bad++;
            end
            if (seg_valid && seg_ready) begin
                int count;
                beats_out++;
                count = seg_end ? 16 - seg_empty : 16;
                if (seg_start) begin
                    if (in_segment) begin
                        $display("ERROR: segment start inside a segment");
                        errors++;
                    end
                    current.data = {};
                    current.channel = seg_channel;
                    current.sid = seg_sid;
                    current.minislot = seg_minislot;
                    current.first = seg_first;
                    current.last = seg_last;
                    current.gap = seg_gap;
                    in_segment = 1;
                end else if (!in_segment) begin
                    $display("ERROR: beat outside a segment");
                    errors++;
                end
                if (seg_sid != current.sid || seg_minislot != current.minislot || seg_channel != current.channel) begin
                    $display("ERROR: header fields changed inside a segment");
                    errors++;
                end
                for (int i = 0; i < count; i++) begin
                    current.data.push_back(seg_data[127 - 8 * i -: 8]);
                end
                if (seg_end) begin
                    current.error = seg_error;
                    compare(current);
                    in_segment = 0;
                end
            end
        end
    end

    task automatic compare(segment_t actual);
        segment_t want;
        if (expected.size() == 0) begin
            $display("ERROR: unexpected segment sid %0d", actual.sid);
            errors++;
            return;
        end
        want = expected.pop_front();
        segments_checked++;
        if (actual.data != want.data || actual.sid != want.sid || actual.minislot != want.minislot ||
            actual.channel != want.channel || actual.first != want.first || actual.last != want.last ||
            actual.gap != want.gap || actual.error != want.error) begin
            $display("ERROR: segment %0d differs: length %0d/%0d sid %0d/%0d minislot %0d/%0d error %0d/%0d",
                     segments_checked, actual.data.size(), want.data.size(), actual.sid, want.sid,
                     actual.minislot, want.minislot, actual.error, want.error);
            errors++;
        end
    endtask

    task automatic run_frames(string name, int count, int kind, int total_min, int total_max, int min_length,
                              int max_length, int bad_percent, int error_percent);
        longint start_in;
        longint start_out;
        longint start_cycle;
        longint cycles;
        frame_t frame;
        start_in = beats_in;
        start_out = beats_out;
        start_cycle = busy_cycles;
        for (int i = 0; i < count; i++) begin
            frame = make_frame(kind < 0 ? $urandom_range(0, 3) : kind, $urandom_range(total_min, total_max),
                               min_length, max_length, bad_percent);
            frame.error = ($urandom_range(0, 99) < error_percent);
            model(frame);
            drive_frame(frame);
        end
        repeat (40) @(posedge clk);
        cycles = busy_cycles - start_cycle - 40;
        $display("%-34s frames %0d beats in %0d out %0d cycles %0d in/cycle %0.3f out/cycle %0.3f",
                 name, count, beats_in - start_in, beats_out - start_out, cycles,
                 real'(beats_in - start_in) / real'(cycles), real'(beats_out - start_out) / real'(cycles));
        if (expected.size() != 0) begin
            $display("ERROR: %0d segments missing after %s", expected.size(), name);
            errors++;
            expected = {};
        end
    endtask

    always @(posedge clk) begin
        busy_cycles++;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);

        // LINE RATE
        input_gap_percent = 0;
        output_stall_percent = 0;
        run_frames("16-byte segments, 9216-byte frames", 4, -1, 9216, 9216, 16, 16, 0, 0);
        run_frames("17-byte segments, 9216-byte frames", 4, -1, 9216, 9216, 17, 17, 0, 0);
        run_frames("64-byte frames", 200, -1, 64, 64, 16, 16, 0, 0);
        run_frames("64-byte frames, IPv4 untagged", 200, 0, 64, 64, 16, 16, 0, 0);
        run_frames("mixed segments 16 to 300", 40, -1, 200, 2000, 16, 300, 0, 0);

        // STRESS
        input_gap_percent = 30;
        output_stall_percent = 30;
        run_frames("random, gaps and stalls", 300, -1, 64, 1500, 16, 400, 10, 20);
        input_gap_percent = 5;
        output_stall_percent = 50;
        run_frames("random, heavy stalls", 300, -1, 64, 600, 1, 40, 20, 20);
        input_gap_percent = 0;
        output_stall_percent = 0;
        run_frames("long segments", 20, -1, 4000, 9216, 1000, 16383, 0, 10);

        if (seen_bad != expected_bad) begin
            $display("ERROR: bad segments counted %0d, expected %0d", seen_bad, expected_bad);
            errors++;
        end
        $display("segments checked %0d, bad segments %0d", segments_checked, seen_bad);
        if (errors == 0) begin
            $display("PASS urx_extract_tb");
        end else begin
            $display("FAIL urx_extract_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
