// Unit testbench for the back half of the datapath, from the segment stream and MAP link to the reassembly link.
`timescale 1ns / 1ps

module urx_correlate_tb;

    localparam CHANNELS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // STIMULUS
    reg          map_valid = 1'b0;
    reg  [63:0]  map_data = 64'd0;
    wire         map_ready;

    reg          seg_valid = 1'b0;
    wire         seg_ready;
    reg  [127:0] seg_data = 128'd0;
    reg          seg_start = 1'b0;
    reg          seg_end = 1'b0;
    reg  [3:0]   seg_empty = 4'd0;
    reg  [6:0]   seg_channel = 7'd0;
    reg  [13:0]  seg_sid = 14'd0;
    reg  [23:0]  seg_minislot = 24'd0;
    reg          seg_first = 1'b0;
    reg          seg_last = 1'b0;
    reg          seg_gap = 1'b0;
    reg          seg_error = 1'b0;

    reg          chan_hint_valid = 1'b0;
    reg  [6:0]   chan_hint = 7'd0;
    reg  [31:0]  ts_now = 32'd0;
    reg          ts_valid = 1'b1;
    reg  [21:0]  miss_allow = 22'd0;
    reg          scan_enable = 1'b1;
    reg          rsm_ready = 1'b1;

    // NETS BETWEEN THE UNITS
    wire         app_valid, app_ready, app_full;
    wire [6:0]   app_channel;
    wire [63:0]  app_entry;
    wire [6:0]   work_channel;
    wire         work_load, work_retire, head_ready, head_valid;
    wire [63:0]  head_entry;
    wire         scan_req, scan_ack, scan_rvalid, scan_retire;
    wire [6:0]   scan_channel, scan_retire_channel;
    wire [63:0]  scan_entry;
    wire [CHANNELS-1:0] queue_empty;
    wire         buf_wr_valid, buf_wr_close, buf_alloc_valid, buf_alloc_take, buf_link_valid;
    wire [5:0]   buf_wr_slot, buf_alloc_slot, buf_link_from, buf_link_to;
    wire [3:0]   buf_wr_line, buf_wr_empty;
    wire [127:0] buf_wr_data;
    wire         buf_chain_valid, buf_chain_ready;
    wire [5:0]   buf_chain_head, buf_chain_tail;
    wire         cut_valid, cut_ready;
    wire [127:0] cut_data;
    wire [31:0]  cut_desc;
    wire         rq_valid, rq_ready, rq_truncated;
    wire [1:0]   rq_kind;
    wire [6:0]   rq_channel, query_channel;
    wire [13:0]  rq_sid;
    wire [5:0]   rq_head, rq_tail;
    wire         query_busy;
    wire         rd_valid, rd_ready;
    wire [5:0]   rd_slot, meta_slot, meta_next, rel_free_slot;
    wire [3:0]   rd_line, meta_lines, meta_empty;
    wire [127:0] rd_data;
    wire         rel_free_valid;
    wire         rsm_valid;
    wire [127:0] rsm_data;
    wire [31:0]  rsm_desc;
    wire [6:0]   free_slots, early_used;
    wire         rq_empty;
    wire         evt_map_word, evt_grant, evt_drop_grant;
    wire         evt_segment, evt_cut, evt_buffered, evt_drop_segment, evt_buffer_full, evt_late, evt_missing;
    wire         evt_burst, evt_truncated;

    // UNITS
    urx_map #(.CHANNELS(CHANNELS)) u_map (
        .clk (clk), .rst (rst),
        .map_valid (map_valid), .map_data (map_data), .map_ready (map_ready),
        .app_valid (app_valid), .app_ready (app_ready), .app_channel (app_channel), .app_entry (app_entry),
        .app_full (app_full),
        .evt_map_word (evt_map_word), .evt_grant (evt_grant), .evt_drop_grant (evt_drop_grant)
    );

    urx_grant_store #(.CHANNELS(CHANNELS)) u_grant_store (
        .clk (clk), .rst (rst),
        .app_valid (app_valid), .app_ready (app_ready), .app_channel (app_channel), .app_entry (app_entry),
        .app_full (app_full),
        .work_channel (work_channel), .work_load (work_load), .work_retire (work_retire),
        .head_ready (head_ready), .head_valid (head_valid), .head_entry (head_entry),
        .scan_req (scan_req), .scan_channel (scan_channel), .scan_ack (scan_ack), .scan_rvalid (scan_rvalid),
        .scan_entry (scan_entry), .scan_retire (scan_retire), .scan_retire_channel (scan_retire_channel),
        .queue_empty (queue_empty)
    );

    urx_correlate #(.CHANNELS(CHANNELS)) u_correlate (
        .clk (clk), .rst (rst),
        .seg_valid (seg_valid), .seg_ready (seg_ready), .seg_data (seg_data), .seg_start (seg_start),
        .seg_end (seg_end), .seg_empty (seg_empty), .seg_channel (seg_channel), .seg_sid (seg_sid),
        .seg_minislot (seg_minislot), .seg_first (seg_first), .seg_last (seg_last), .seg_gap (seg_gap),
        .seg_error (seg_error),
        .chan_hint_valid (chan_hint_valid), .chan_hint (chan_hint),
        .ts_now (ts_now), .ts_valid (ts_valid), .miss_allow (miss_allow), .scan_enable (scan_enable),
        .work_channel (work_channel), .work_load (work_load), .work_retire (work_retire),
        .head_ready (head_ready), .head_valid (head_valid), .head_entry (head_entry),
        .scan_req (scan_req), .scan_channel (scan_channel), .scan_ack (scan_ack), .scan_rvalid (scan_rvalid),
        .scan_entry (scan_entry), .scan_retire (scan_retire), .scan_retire_channel (scan_retire_channel),
        .queue_empty (queue_empty), .app_valid (app_valid), .app_channel (app_channel),
        .buf_wr_valid (buf_wr_valid), .buf_wr_slot (buf_wr_slot), .buf_wr_line (buf_wr_line),
        .buf_wr_data (buf_wr_data), .buf_wr_close (buf_wr_close), .buf_wr_empty (buf_wr_empty),
        .buf_alloc_valid (buf_alloc_valid), .buf_alloc_slot (buf_alloc_slot), .buf_alloc_take (buf_alloc_take),
        .buf_link_valid (buf_link_valid), .buf_link_from (buf_link_from), .buf_link_to (buf_link_to),
        .buf_chain_valid (buf_chain_valid), .buf_chain_head (buf_chain_head), .buf_chain_tail (buf_chain_tail),
        .buf_chain_ready (buf_chain_ready),
        .cut_valid (cut_valid), .cut_ready (cut_ready), .cut_data (cut_data), .cut_desc (cut_desc),
        .rq_valid (rq_valid), .rq_ready (rq_ready), .rq_kind (rq_kind), .rq_channel (rq_channel),
        .rq_sid (rq_sid), .rq_head (rq_head), .rq_tail (rq_tail), .rq_truncated (rq_truncated),
        .query_channel (query_channel), .query_busy (query_busy),
        .early_used (early_used),
        .evt_segment (evt_segment), .evt_cut (evt_cut), .evt_buffered (evt_buffered),
        .evt_drop_segment (evt_drop_segment), .evt_buffer_full (evt_buffer_full), .evt_late (evt_late),
        .evt_missing (evt_missing)
    );

    urx_burst_buffer u_burst_buffer (
        .clk (clk), .rst (rst),
        .buf_wr_valid (buf_wr_valid), .buf_wr_slot (buf_wr_slot), .buf_wr_line (buf_wr_line),
        .buf_wr_data (buf_wr_data), .buf_wr_close (buf_wr_close), .buf_wr_empty (buf_wr_empty),
        .buf_alloc_valid (buf_alloc_valid), .buf_alloc_slot (buf_alloc_slot), .buf_alloc_take (buf_alloc_take),
        .buf_link_valid (buf_link_valid), .buf_link_from (buf_link_from), .buf_link_to (buf_link_to),
        .buf_chain_valid (buf_chain_valid), .buf_chain_head (buf_chain_head), .buf_chain_tail (buf_chain_tail),
        .buf_chain_ready (buf_chain_ready),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_slot (rd_slot), .rd_line (rd_line), .rd_data (rd_data),
        .meta_slot (meta_slot), .meta_next (meta_next), .meta_lines (meta_lines), .meta_empty (meta_empty),
        .rel_free_valid (rel_free_valid), .rel_free_slot (rel_free_slot),
        .free_slots (free_slots)
    );

    urx_release u_release (
        .clk (clk), .rst (rst),
        .cut_valid (cut_valid), .cut_ready (cut_ready), .cut_data (cut_data), .cut_desc (cut_desc),
        .rq_valid (rq_valid), .rq_ready (rq_ready), .rq_kind (rq_kind), .rq_channel (rq_channel),
        .rq_sid (rq_sid), .rq_head (rq_head), .rq_tail (rq_tail), .rq_truncated (rq_truncated),
        .query_channel (query_channel), .query_busy (query_busy),
        .rd_valid (rd_valid), .rd_ready (rd_ready), .rd_slot (rd_slot), .rd_line (rd_line), .rd_data (rd_data),
        .meta_slot (meta_slot), .meta_next (meta_next), .meta_lines (meta_lines), .meta_empty (meta_empty),
        .rel_free_valid (rel_free_valid), .rel_free_slot (rel_free_slot),
        .rsm_valid (rsm_valid), .rsm_ready (rsm_ready), .rsm_data (rsm_data), .rsm_desc (rsm_desc),
        .rq_empty (rq_empty), .evt_burst (evt_burst), .evt_truncated (evt_truncated)
    );

    // RECORDS
    // A burst is identified by SID, the start minislot carried in its data, and its beat indexes.
    typedef struct {
        int sid;
        int minislot;
        int beats;
        bit truncated;
        bit missing;
        int finish;
    } burst_t;

    burst_t got[CHANNELS][$];
    burst_t wanted[CHANNELS][$];
    burst_t open_burst[CHANNELS];
    bit     is_open[CHANNELS];
    int     last_index[CHANNELS];

    int errors = 0;
    int cycle = 0;
    int count_segment, count_cut, count_buffered, count_drop, count_full, count_late, count_missing;
    int count_burst, count_truncated, count_grant, count_drop_grant;
    int seg_taken;
    bit random_stall = 1'b0;
    bit stall_every_case = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (rst) begin
            count_segment    <= 0;
            count_cut        <= 0;
            count_buffered   <= 0;
            count_drop       <= 0;
            count_full       <= 0;
            count_late       <= 0;
            count_missing    <= 0;
            count_burst      <= 0;
            count_truncated  <= 0;
            count_grant      <= 0;
            count_drop_grant <= 0;
        end else begin
            count_segment    <= count_segment + evt_segment;
            count_cut        <= count_cut + evt_cut;
            count_buffered   <= count_buffered + evt_buffered;
            count_drop       <= count_drop + evt_drop_segment;
            count_full       <= count_full + evt_buffer_full;
            count_late       <= count_late + evt_late;
            count_missing    <= count_missing + evt_missing;
            count_burst      <= count_burst + evt_burst;
            count_truncated  <= count_truncated + evt_truncated;
            count_grant      <= count_grant + evt_grant;
            count_drop_grant <= count_drop_grant + evt_drop_grant;
        end
    end

    // REASSEMBLY MONITOR
    reg          held_valid_prev = 1'b0;
    reg [127:0]  held_data_prev;
    reg [31:0]   held_desc_prev;

    always @(negedge clk) begin
        if (random_stall) begin
            rsm_ready = ($urandom_range(0, 3) != 0);
        end else begin
            rsm_ready = 1'b1;
        end

        if (!rst) begin
            if (held_valid_prev && (!rsm_valid || rsm_data != held_data_prev || rsm_desc != held_desc_prev)) begin
                $error("rsm beat changed while rsm_ready was low");
                errors++;
            end
            held_valid_prev = rsm_valid && !rsm_ready;
            held_data_prev  = rsm_data;
            held_desc_prev  = rsm_desc;
            if (rsm_valid && rsm_ready) begin
                take_beat(rsm_data, rsm_desc);
            end
        end else begin
            held_valid_prev = 1'b0;
        end
    end

    task automatic take_beat(input [127:0] data, input [31:0] desc);
        int channel;
        int sid;
        burst_t record;
        channel = desc[23:17];
        sid     = desc[13:0];
        if (desc[29]) begin
            if (!desc[31] || !desc[30] || desc[27:24] != 4'd15 || data != 128'd0 || is_open[channel]) begin
                $error("bad missing beat on channel %0d desc %h", channel, desc);
                errors++;
            end
            record = '{sid: sid, minislot: -1, beats: 0, truncated: 1'b0, missing: 1'b1, finish: cycle};
            got[channel].push_back(record);
        end else if (!desc[31] && desc[30] && desc[28] && desc[27:24] == 4'd15 && data == 128'd0) begin
            if (!is_open[channel]) begin
                $error("truncated status beat without an open burst on channel %0d", channel);
                errors++;
            end
            open_burst[channel].truncated = 1'b1;
            open_burst[channel].finish    = cycle;
            got[channel].push_back(open_burst[channel]);
            is_open[channel] = 1'b0;
        end else begin
            if (desc[31]) begin
                if (is_open[channel]) begin
                    $error("SOB inside an open burst on channel %0d", channel);
                    errors++;
                end
                is_open[channel]    = 1'b1;
                open_burst[channel] = '{sid: sid, minislot: data[127:104], beats: 0, truncated: 1'b0,
                                        missing: 1'b0, finish: 0};
                last_index[channel] = -1;
            end else if (!is_open[channel]) begin
                $error("beat without SOB on channel %0d desc %h", channel, desc);
                errors++;
            end
            if (data[127:104] != open_burst[channel].minislot || data[103:90] != sid[13:0]
                || int'(data[89:74]) <= last_index[channel]) begin
                $error("beat out of place on channel %0d: minislot %0d sid %0d index %0d after %0d",
                       channel, data[127:104], data[103:90], data[89:74], last_index[channel]);
                errors++;
            end
            last_index[channel] = data[89:74];
            open_burst[channel].beats++;
            if (desc[30]) begin
                open_burst[channel].truncated = desc[28];
                open_burst[channel].finish    = cycle;
                got[channel].push_back(open_burst[channel]);
                is_open[channel] = 1'b0;
            end
        end
    endtask

    // DRIVERS
    task automatic map_send(input [63:0] word);
        @(negedge clk);
        map_valid = 1'b1;
        map_data  = word;
        forever begin
            bit taken;
            taken = map_ready;
            @(negedge clk);
            if (taken) break;
        end
        map_valid = 1'b0;
    endtask

    task automatic map_header(input int channel, input int window);
        map_send({2'b10, 7'(channel), 22'(window), 33'd0});
    endtask

    task automatic map_grants(input int sid, input int start, input int length, input int grants);
        map_send({2'b11, 14'(sid), 24'(start), 4'd3, 8'(length), 4'(grants - 1), 8'd0});
    endtask

    task automatic grant(input int channel, input int window, input int sid, input int start);
        map_header(channel, window);
        map_grants(sid, start, 10, 1);
    endtask

    // Sends one segment, starting at a falling edge. index is the burst beat index of its first beat.
    task automatic segment(input int channel, input int sid, input int minislot, input bit first, input bit last,
                           input int beats, input int index, input bit gap = 1'b0, input bit error = 1'b0);
        for (int b = 0; b < beats; b++) begin
            seg_valid    = 1'b1;
            seg_start    = (b == 0);
            seg_end      = (b == beats - 1);
            seg_empty    = (b == beats - 1) ? 4'd3 : 4'd0;
            seg_channel  = channel;
            seg_sid      = sid;
            seg_minislot = minislot;
            seg_first    = first;
            seg_last     = last;
            seg_gap      = gap;
            seg_error    = error && (b == beats - 1);
            seg_data     = {24'(minislot), 14'(sid), 16'(index + b), 74'h2a5a5a5a5a5a5a5a5a5};
            forever begin
                bit taken;
                taken = seg_ready;
                @(negedge clk);
                if (taken) break;
            end
        end
        seg_valid = 1'b0;
        seg_start = 1'b0;
        seg_end   = 1'b0;
    endtask

    task automatic hint(input int channel);
        @(negedge clk);
        chan_hint_valid = 1'b1;
        chan_hint       = channel;
        @(negedge clk);
        chan_hint_valid = 1'b0;
    endtask

    task automatic expect_burst(input int channel, input int sid, input int minislot, input int beats,
                                input bit truncated = 1'b0);
        wanted[channel].push_back('{sid: sid, minislot: minislot, beats: beats, truncated: truncated,
                                    missing: 1'b0, finish: 0});
    endtask

    task automatic expect_missing(input int channel, input int sid);
        wanted[channel].push_back('{sid: sid, minislot: -1, beats: 0, truncated: 1'b0, missing: 1'b1, finish: 0});
    endtask

    // Sets the timestamp so that a window end of limit has just passed.
    task automatic pass_window(input int limit);
        @(negedge clk);
        ts_now = (limit + 1) << 4;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic start_case(input string name);
        $display("CASE %s", name);
        @(negedge clk);
        rst = 1'b1;
        ts_now = 32'd0;
        ts_valid = 1'b1;
        miss_allow = 22'd0;
        scan_enable = 1'b1;
        random_stall = stall_every_case;
        for (int c = 0; c < CHANNELS; c++) begin
            got[c].delete();
            wanted[c].delete();
            is_open[c] = 1'b0;
        end
        idle(4);
        rst = 1'b0;
        idle(2);
    endtask

    // Waits until release has drained, since a queued burst can wait behind a long cut-through burst.
    task automatic check_case(input string name);
        int bad;
        bad = 0;
        idle(100);
        repeat (3000) begin
            if (rq_empty && free_slots == 7'd64 && early_used == 7'd0 && !rsm_valid) break;
            @(negedge clk);
        end
        idle(50);
        for (int c = 0; c < CHANNELS; c++) begin
            if (got[c].size() != wanted[c].size()) begin
                $error("%s: channel %0d got %0d records, expected %0d", name, c, got[c].size(), wanted[c].size());
                bad++;
            end
            for (int i = 0; i < got[c].size() && i < wanted[c].size(); i++) begin
                if (got[c][i].sid != wanted[c][i].sid || got[c][i].missing != wanted[c][i].missing
                    || got[c][i].truncated != wanted[c][i].truncated
                    || (!wanted[c][i].missing && (got[c][i].minislot != wanted[c][i].minislot
                                                  || got[c][i].beats != wanted[c][i].beats))) begin
                    $error("%s: channel %0d record %0d got sid %0d minislot %0d beats %0d trunc %0d missing %0d, expected sid %0d minislot %0d beats %0d trunc %0d missing %0d",
                           name, c, i, got[c][i].sid, got[c][i].minislot, got[c][i].beats, got[c][i].truncated,
                           got[c][i].missing, wanted[c][i].sid, wanted[c][i].minislot, wanted[c][i].beats,
                           wanted[c][i].truncated, wanted[c][i].missing);
                    bad++;
                end
            end
        end
        if (free_slots != 7'd64 || early_used != 7'd0 || !rq_empty) begin
            $error("%s: not drained, free_slots %0d early_used %0d rq_empty %0d", name, free_slots, early_used,
                   rq_empty);
            bad++;
        end
        errors += bad;
        $display("CASE %s %s: segments %0d cut %0d buffered %0d dropped %0d full %0d late %0d missing %0d bursts %0d truncated %0d",
                 name, bad ? "FAIL" : "pass", count_segment, count_cut, count_buffered, count_drop, count_full,
                 count_late, count_missing, count_burst, count_truncated);
    endtask

    task automatic check_count(input string what, input int seen, input int wanted);
        if (seen != wanted) begin
            $error("%s: counted %0d, expected %0d", what, seen, wanted);
            errors++;
        end
    endtask

    // CASES
    task automatic case_basic();
        start_case("basic");
        for (int g = 0; g < 4; g++) begin
            grant(3, 1000, 16 + g, 100 * (g + 1));
        end
        for (int g = 0; g < 4; g++) begin
            segment(3, 16 + g, 100 * (g + 1), 1, 1, 3, 0);
            expect_burst(3, 16 + g, 100 * (g + 1), 3);
        end
        check_case("basic");
        check_count("basic cut", count_cut, 4);
    endtask

    // R2: grants 100, 200, 300, 400, the first unused, bursts 300 and 200 in that order.
    // A burst at 250 has no grant and is freed as late once 300 is the oldest.
    task automatic case_r2();
        start_case("r2");
        grant(5, 40, 33, 100);
        grant(5, 1000, 34, 200);
        grant(5, 1000, 35, 300);
        grant(5, 1000, 36, 400);
        segment(5, 35, 300, 1, 1, 2, 0);
        segment(5, 37, 250, 1, 1, 2, 0);
        segment(5, 34, 200, 1, 1, 3, 0);
        idle(20);
        check_count("r2 buffered", count_buffered, 3);
        pass_window(40);
        idle(100);
        segment(5, 36, 400, 1, 1, 2, 0);
        expect_missing(5, 33);
        expect_burst(5, 34, 200, 3);
        expect_burst(5, 35, 300, 2);
        expect_burst(5, 36, 400, 2);
        check_case("r2");
        check_count("r2 late", count_late, 1);
        check_count("r2 missing", count_missing, 1);
    endtask

    // R3: one unused grant, then a steady stream on the channel.
    task automatic case_r3();
        start_case("r3");
        grant(6, 30, 40, 1000);
        for (int g = 1; g < 14; g++) begin
            grant(6, 1000, 40 + g, 1000 + 10 * g);
        end
        fork
            begin
                for (int g = 1; g < 14; g++) begin
                    segment(6, 40 + g, 1000 + 10 * g, 1, 1, 2 + g % 3, 0);
                    idle(3);
                end
            end
            begin
                idle(40);
                pass_window(30);
            end
        join
        expect_missing(6, 40);
        for (int g = 1; g < 14; g++) begin
            expect_burst(6, 40 + g, 1000 + 10 * g, 2 + g % 3);
        end
        check_case("r3");
    endtask

    // The second grant's burst is split, its first part arrives before the first grant's burst.
    task automatic case_split_early();
        start_case("split_early");
        grant(7, 1000, 65, 100);
        grant(7, 1000, 66, 200);
        segment(7, 66, 200, 1, 0, 2, 0);
        segment(7, 65, 100, 1, 1, 2, 0);
        segment(7, 66, 200, 0, 1, 2, 2);
        expect_burst(7, 65, 100, 2);
        expect_burst(7, 66, 200, 4);
        check_case("split_early");
    endtask

    // The oldest grant's burst is split over three frames. The second frame is lost, then the first.
    task automatic case_lost_frame();
        start_case("lost_frame");
        grant(8, 1000, 70, 100);
        grant(8, 1000, 71, 200);
        segment(8, 70, 100, 1, 0, 2, 0);
        segment(8, 70, 100, 0, 1, 2, 4, 1'b1);
        segment(8, 71, 200, 0, 0, 2, 2, 1'b1);
        segment(8, 71, 200, 0, 1, 2, 4);
        expect_burst(8, 70, 100, 4, 1'b1);
        expect_burst(8, 71, 200, 4, 1'b1);
        check_case("lost_frame");
        check_count("lost_frame truncated", count_truncated, 2);
    endtask

    // A long buffered burst is released while another channel cuts through.
    task automatic case_preempt();
        int long_end;
        int cut_end;
        start_case("preempt");
        grant(9, 30, 80, 100);
        grant(9, 1000, 81, 200);
        grant(10, 1000, 90, 100);
        segment(9, 81, 200, 1, 1, 120, 0);
        pass_window(30);
        idle(12);
        segment(10, 90, 100, 1, 1, 8, 0);
        expect_missing(9, 80);
        expect_burst(9, 81, 200, 120);
        expect_burst(10, 90, 100, 8);
        check_case("preempt");
        if (got[9].size() == 2 && got[10].size() == 1) begin
            long_end = got[9][1].finish;
            cut_end  = got[10][0].finish;
            $display("preempt: cut-through burst done at %0d, long buffered burst done at %0d", cut_end, long_end);
            if (cut_end >= long_end) begin
                $error("preempt: the cut-through burst waited for the queued burst");
                errors++;
            end
        end
    endtask

    // A complete early burst whose grant is appended to an empty queue, on the held channel and on another.
    task automatic case_append_empty();
        start_case("append_empty");
        grant(11, 1000, 100, 100);
        grant(13, 1000, 110, 100);
        grant(14, 1000, 120, 100);
        segment(11, 101, 200, 1, 1, 2, 0);
        segment(11, 100, 100, 1, 1, 2, 0);
        idle(10);
        grant(11, 1000, 101, 200);
        segment(13, 111, 200, 1, 1, 3, 0);
        segment(13, 110, 100, 1, 1, 2, 0);
        segment(14, 120, 100, 1, 1, 2, 0);
        idle(10);
        grant(13, 1000, 111, 200);
        idle(700);
        expect_burst(11, 100, 100, 2);
        expect_burst(11, 101, 200, 2);
        expect_burst(13, 110, 100, 2);
        expect_burst(13, 111, 200, 3);
        expect_burst(14, 120, 100, 2);
        check_case("append_empty");
        check_count("append_empty missing", count_missing, 0);
    endtask

    // R5: a burst presented from six cycles before to three cycles after the timestamp passes its window.
    task automatic case_r5();
        start_case("r5");
        for (int k = 0; k < 10; k++) begin
            grant(16, 100 + 10 * k, 130 + k, 1000 + 100 * k);
        end
        grant(16, 1000, 140, 2000);
        segment(16, 200, 500, 1, 1, 1, 0);
        idle(10);
        for (int k = 0; k < 10; k++) begin
            fork
                begin
                    idle(k);
                    pass_window(100 + 10 * k);
                end
                begin
                    idle(6);
                    segment(16, 130 + k, 1000 + 100 * k, 1, 1, 2, 0);
                end
            join
            idle(20);
        end
        segment(16, 140, 2000, 1, 1, 2, 0);
        idle(100);
        check_case_r5();
    endtask

    task automatic check_case_r5();
        int bad;
        bad = 0;
        if (got[16].size() != 11) begin
            $error("r5: %0d records, expected 11", got[16].size());
            bad++;
        end
        for (int i = 0; i < got[16].size() && i < 11; i++) begin
            if (got[16][i].sid != ((i < 10) ? 130 + i : 140) || (i == 10 && got[16][i].missing)) begin
                $error("r5: record %0d has sid %0d, expected %0d", i, got[16][i].sid, (i < 10) ? 130 + i : 140);
                bad++;
            end else if (i < 10) begin
                $display("r5: segment %0d cycles after the timestamp step: %s", 6 - i,
                         got[16][i].missing ? "missing" : "burst");
            end
        end
        errors += bad;
        $display("CASE r5 %s", bad ? "FAIL" : "pass");
    endtask

    // R13: sustained small bursts on channel 24 while grants expire on the other channels of its bank.
    task automatic case_r13();
        int r_pre;
        int expiry;
        int sent;
        int appended;
        int worst;
        start_case("r13");
        for (int c = 25; c < 32; c++) begin
            grant(c, 50, 200 + c, 100);
        end
        idle(4);
        r_pre = count_grant;
        appended = 0;
        sent = 0;
        fork
            begin
                while (appended < 320) begin
                    if (appended - sent <= 16) begin
                        map_header(24, 4000);
                        map_grants(1000 + appended / 16, 10000 + 10 * appended, 10, 16);
                        appended += 16;
                    end else begin
                        idle(1);
                    end
                end
            end
            begin
                idle(40);
                while (sent < 320) begin
                    if (sent < count_grant - r_pre) begin
                        segment(24, 1000 + sent / 16, 10000 + 10 * sent, 1, 1, 1, 0);
                        sent++;
                    end else begin
                        idle(1);
                    end
                end
            end
            begin
                idle(200);
                pass_window(50);
                expiry = cycle;
            end
        join
        for (int s = 0; s < 320; s++) begin
            expect_burst(24, 1000 + s / 16, 10000 + 10 * s, 1);
        end
        for (int c = 25; c < 32; c++) begin
            expect_missing(c, 200 + c);
        end
        check_case("r13");
        worst = 0;
        for (int c = 25; c < 32; c++) begin
            if (got[c].size() == 1 && got[c][0].finish - expiry > worst) begin
                worst = got[c][0].finish - expiry;
            end
        end
        $display("r13: worst cycles from expiry to missing beat %0d (bound %0d)", worst, CHANNELS * 8);
        if (worst > CHANNELS * 8) begin
            $error("r13: missing beat later than the scan bound");
            errors++;
        end
    endtask

    // Segment rate with grants streamed in, one-beat bursts back to back on one channel.
    task automatic case_rate();
        int r_pre;
        int first_cycle;
        int sent;
        int appended;
        start_case("rate");
        r_pre = 0;
        appended = 0;
        sent = 0;
        fork
            begin
                while (appended < 400) begin
                    if (appended - sent <= 8) begin
                        map_header(2, 4000);
                        map_grants(2000 + appended / 16, 20000 + 10 * appended, 10, 16);
                        appended += 16;
                    end else begin
                        idle(1);
                    end
                end
            end
            begin
                idle(30);
                first_cycle = cycle;
                while (sent < 384) begin
                    if (sent < count_grant - r_pre) begin
                        segment(2, 2000 + sent / 16, 20000 + 10 * sent, 1, 1, 1, 0);
                        sent++;
                    end else begin
                        idle(1);
                    end
                end
                $display("rate: 384 one-beat bursts in %0d cycles", cycle - first_cycle);
            end
        join
        for (int s = 0; s < 384; s++) begin
            expect_burst(2, 2000 + s / 16, 20000 + 10 * s, 1);
        end
        idle(100);
        check_case("rate");
    endtask

    // R9: one late grant, then back-to-back 2,048-byte bursts buffered and released.
    task automatic case_r9();
        start_case("r9");
        random_stall = 1'b0;
        grant(20, 60, 300, 100);
        for (int g = 1; g < 6; g++) begin
            grant(20, 1000, 300 + g, 100 + 100 * g);
        end
        segment(20, 301, 200, 1, 1, 128, 0);
        segment(20, 302, 300, 1, 1, 128, 0);
        segment(20, 303, 400, 1, 1, 128, 0);
        pass_window(60);
        segment(20, 304, 500, 1, 1, 128, 0);
        segment(20, 305, 600, 1, 1, 128, 0);
        idle(400);
        expect_missing(20, 300);
        for (int g = 1; g < 6; g++) begin
            expect_burst(20, 300 + g, 100 + 100 * g, 128);
        end
        check_case("r9");
        check_count("r9 full", count_full, 0);
    endtask

    // Buffer full: 70 early bursts of one beat behind an unused grant. The timer steps twice and the queue drains
    // before the grants of the last 33 buffered bursts are appended, so those entries expire, and every later
    // grant goes missing.
    task automatic case_full();
        start_case("full");
        random_stall = 1'b1;
        grant(21, 30, 400, 100);
        for (int g = 1; g < 32; g++) begin
            grant(21, 1000, 400 + g, 100 + 10 * g);
        end
        for (int g = 1; g <= 70; g++) begin
            segment(21, 400 + g, 100 + 10 * g, 1, 1, 1, 0);
        end
        idle(20);
        check_count("full free slots", free_slots, 0);
        check_count("full early used", early_used, 64);
        pass_window(30);
        idle(400);
        check_count("full late after one step", count_late, 0);
        pass_window(31);
        idle(400);
        check_count("full late", count_late, 33);
        for (int g = 32; g <= 63; g++) begin
            grant(21, 60, 400 + g, 100 + 10 * g);
        end
        pass_window(60);
        idle(200);
        for (int g = 64; g <= 70; g++) begin
            grant(21, 70, 400 + g, 100 + 10 * g);
        end
        pass_window(70);
        idle(200);
        expect_missing(21, 400);
        for (int g = 1; g <= 31; g++) begin
            expect_burst(21, 400 + g, 100 + 10 * g, 1);
        end
        for (int g = 32; g <= 70; g++) begin
            expect_missing(21, 400 + g);
        end
        check_case("full");
        check_count("full buffer_full", count_full, 6);
    endtask

    // Drops: no grant, before the oldest grant, a continuation with no entry.
    task automatic case_drops();
        start_case("drops");
        segment(30, 500, 100, 1, 1, 2, 0);
        grant(30, 1000, 501, 200);
        segment(30, 502, 150, 1, 1, 2, 0);
        segment(30, 503, 300, 0, 1, 2, 0);
        segment(30, 501, 200, 1, 1, 2, 0);
        expect_burst(30, 501, 200, 2);
        check_case("drops");
        check_count("drops dropped", count_drop, 3);
    endtask

    // A core reset in mid-traffic clears every queue, and the next case runs clean.
    task automatic case_reset();
        start_case("reset");
        grant(40, 1000, 600, 100);
        grant(40, 1000, 601, 200);
        fork
            segment(40, 601, 200, 1, 1, 40, 0);
            begin
                idle(15);
                rst = 1'b1;
                idle(2);
                if (rsm_valid) begin
                    $error("reset: rsm_valid high during reset");
                    errors++;
                end
                if (map_ready) begin
                    $error("reset: map_ready high during reset");
                    errors++;
                end
                idle(30);
                rst = 1'b0;
            end
        join
        for (int c = 0; c < CHANNELS; c++) begin
            got[c].delete();
            is_open[c] = 1'b0;
        end
        grant(40, 1000, 602, 100);
        segment(40, 602, 100, 1, 1, 3, 0);
        expect_burst(40, 602, 100, 3);
        check_case("reset");
    endtask

    // MAP words: a grant word before any header, a header with a bad channel, a full queue.
    task automatic case_map();
        start_case("map");
        map_grants(700, 100, 10, 2);
        map_header(CHANNELS + 3, 1000);
        map_grants(701, 100, 10, 1);
        map_header(41, 1000);
        map_grants(702, 100, 10, 16);
        map_grants(703, 260, 10, 16);
        map_grants(704, 420, 10, 2);
        idle(20);
        check_count("map grants", count_grant, 32);
        check_count("map dropped grants", count_drop_grant, 2 + 1 + 1 + 2);
        for (int g = 0; g < 32; g++) begin
            segment(41, 702 + g / 16, 100 + 10 * g, 1, 1, 1, 0);
            expect_burst(41, 702 + g / 16, 100 + 10 * g, 1);
        end
        check_case("map");
    endtask

    // R4: a long burst split over two frames, with another burst of the channel between, buffered and cut.
    task automatic case_r4();
        start_case("r4");
        grant(12, 30, 800, 100);
        grant(12, 1000, 801, 200);
        grant(12, 1000, 802, 300);
        grant(17, 1000, 810, 200);
        grant(17, 1000, 811, 300);
        segment(12, 801, 200, 1, 0, 188, 0);
        segment(12, 802, 300, 1, 1, 3, 0);
        pass_window(30);
        idle(40);
        segment(12, 801, 200, 0, 1, 125, 188);
        segment(17, 810, 200, 1, 0, 188, 0);
        segment(17, 811, 300, 1, 1, 3, 0);
        segment(17, 810, 200, 0, 1, 125, 188);
        expect_missing(12, 800);
        expect_burst(12, 801, 200, 313);
        expect_burst(12, 802, 300, 3);
        expect_burst(17, 810, 200, 313);
        expect_burst(17, 811, 300, 3);
        check_case("r4");
    endtask

    // A grant retires as missing with its burst partly cut through or partly buffered, on the held channel
    // and on a channel that the missing scan visits.
    task automatic case_partial();
        start_case("partial");
        grant(50, 40, 900, 100);
        grant(50, 1000, 901, 200);
        grant(51, 40, 910, 100);
        grant(51, 40, 911, 200);
        grant(51, 1000, 912, 300);
        grant(52, 1000, 920, 100);
        segment(50, 900, 100, 1, 0, 3, 0);
        segment(51, 910, 100, 1, 0, 2, 0);
        segment(51, 912, 300, 1, 1, 2, 0);
        segment(51, 911, 200, 1, 0, 2, 0);
        segment(52, 920, 100, 1, 1, 2, 0);
        pass_window(40);
        idle(700);
        segment(50, 901, 200, 1, 1, 2, 0);
        expect_burst(50, 900, 100, 3, 1'b1);
        expect_burst(50, 901, 200, 2);
        expect_burst(51, 910, 100, 2, 1'b1);
        expect_burst(51, 911, 200, 2, 1'b1);
        expect_burst(51, 912, 300, 2);
        expect_burst(52, 920, 100, 2);
        check_case("partial");
        check_count("partial missing", count_missing, 3);
    endtask

    // Early entries of a channel with an empty queue expire at the second step of the expiry timer, on the
    // channel in work and on another one. An entry of a channel with grants waits. While the timestamp is invalid
    // or the scan is off the timer does not step, and its step time follows the timestamp, so the time spent off
    // does not count.
    task automatic case_expire();
        int start;
        int waited;
        start_case("expire");
        miss_allow = 22'd5;
        pass_window(9);

        // channel 61 leaves work with an entry behind an unused grant
        grant(61, 40, 1210, 100);
        segment(61, 1211, 300, 1, 1, 2, 0);

        // channel 62 keeps a grant, so its entry waits
        grant(62, 1000, 1220, 100);
        grant(62, 1000, 1221, 300);
        segment(62, 1221, 300, 1, 1, 3, 0);

        // channel 60 stays in work with a partial burst after its last grant
        grant(60, 1000, 1200, 100);
        segment(60, 1201, 300, 1, 0, 2, 0);
        segment(60, 1200, 100, 1, 1, 2, 0);
        segment(60, 1201, 300, 0, 1, 2, 2);
        expect_burst(60, 1200, 100, 2);
        idle(10);
        check_count("expire continuation dropped", count_drop, 1);

        // first step, at step time 10
        pass_window(16);
        idle(CHANNELS * 8 + 200);
        check_count("expire late after one step", count_late, 0);

        scan_enable = 1'b0;
        pass_window(20);
        idle(300);
        scan_enable = 1'b1;
        ts_valid = 1'b0;
        idle(300);
        check_count("expire late while off", count_late, 0);
        check_count("expire entries while off", early_used, 3);

        // the step time is now 21, so turning valid does not step
        @(negedge clk);
        ts_valid = 1'b1;
        idle(CHANNELS * 8 + 200);
        check_count("expire late after turning valid", count_late, 0);

        // second step
        pass_window(26);
        start = cycle;
        waited = 0;
        while (count_late == 0 && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        $display("expire: entry of the channel in work freed %0d cycles after the second step's timestamp",
                 cycle - start);
        if (cycle - start > CHANNELS * 8 + 128) begin
            $error("expire: entry freed later than the bound");
            errors++;
        end
        idle(100);
        check_count("expire late of the channel in work", count_late, 1);

        pass_window(45);
        idle(CHANNELS * 8 + 200);
        expect_missing(61, 1210);
        check_count("expire late after the missing grant", count_late, 2);
        check_count("expire entry of a channel with grants", early_used, 1);

        grant(60, 50, 1201, 300);
        segment(62, 1220, 100, 1, 1, 2, 0);
        expect_burst(62, 1220, 100, 2);
        expect_burst(62, 1221, 300, 3);
        pass_window(55);
        expect_missing(60, 1201);
        check_case("expire");
        check_count("expire late", count_late, 2);
    endtask

    // The timestamp passes limit eight cycles from now, and the grant's MAP words start offset cycles from now.
    task automatic append_near_step(input int channel, input int limit, input int offset, input int sid,
                                    input int minislot);
        fork
            begin
                idle(8);
                pass_window(limit);
            end
            begin
                idle(offset);
                grant(channel, limit + 50, sid, minislot);
            end
        join
    endtask

    // An append to an empty queue meets the expiry of the channel's early entry, at offsets around the timestamp
    // step, with the channel in work and out of it. The entry is released for the grant or freed as late, in
    // which case the grant goes missing, and never both.
    task automatic case_expire_append();
        int base;
        int late_before;
        int released;
        int expired;
        start_case("expire_append");
        released = 0;
        expired  = 0;
        for (int k = 0; k < 32; k++) begin
            base = 100 * k + 10;
            pass_window(base - 1);
            grant(k, base + 50, 1300 + 2 * k, 100);
            segment(k, 1301 + 2 * k, 300, 1, 1, 2, 0);
            segment(k, 1300 + 2 * k, 100, 1, 1, 2, 0);
            expect_burst(k, 1300 + 2 * k, 100, 2);
            if (k >= 16) begin
                hint(63);
            end
            pass_window(base);
            idle(20);
            late_before = count_late;
            append_near_step(k, base + 1, k % 16, 1301 + 2 * k, 300);
            idle(CHANNELS * 8 + 200);
            if (count_late == late_before) begin
                expect_burst(k, 1301 + 2 * k, 300, 2);
                released++;
            end else begin
                expect_missing(k, 1301 + 2 * k);
                expired++;
            end
            $display("expire_append: MAP words %0d cycles after the step's start, channel %0s work, %0s", k % 16,
                     (k >= 16) ? "out of" : "in", (count_late == late_before) ? "released" : "late");
            pass_window(base + 51);
            idle(CHANNELS * 8 + 50);
        end
        $display("expire_append: %0d entries released for the grant, %0d freed as late", released, expired);
        check_case("expire_append");
        check_count("expire_append late", count_late, expired);
    endtask

    // Eight entries of the channel in work expire together from one group of the table, and the grant of the last
    // of them is appended while they are being freed. Whatever the expiry has not freed by the append waits for
    // the grant, so the entries before it are freed by the search's pass instead.
    task automatic case_expire_group();
        int base;
        int sid;
        int late_before;
        int released;
        int expired;
        start_case("expire_group");
        released = 0;
        expired  = 0;
        for (int k = 0; k < 32; k++) begin
            base = 100 * k + 10;
            sid  = 1400 + 10 * k;
            pass_window(base - 1);
            grant(33, base + 50, sid, 100);
            for (int b = 1; b <= 8; b++) begin
                segment(33, sid + b, 100 + 10 * b, 1, 1, 1, 0);
            end
            segment(33, sid, 100, 1, 1, 1, 0);
            expect_burst(33, sid, 100, 1);
            pass_window(base);
            idle(20);
            late_before = count_late;
            append_near_step(33, base + 1, k, sid + 8, 180);
            idle(CHANNELS * 8 + 200);
            if (count_late - late_before == 7) begin
                expect_burst(33, sid + 8, 180, 1);
                released++;
            end else begin
                check_count("expire_group late", count_late - late_before, 8);
                expect_missing(33, sid + 8);
                expired++;
            end
            $display("expire_group: MAP words %0d cycles after the step's start, %0d freed as late", k,
                     count_late - late_before);
            pass_window(base + 51);
            idle(CHANNELS * 8 + 50);
        end
        $display("expire_group: last entry released for its grant %0d times, freed as late %0d times", released,
                 expired);
        check_case("expire_group");
    endtask

    // MAIN
    initial begin
        case_basic();
        case_r2();
        case_r3();
        case_split_early();
        case_lost_frame();
        case_preempt();
        case_append_empty();
        case_r5();
        case_r9();
        case_full();
        case_drops();
        case_r13();
        case_rate();
        case_reset();
        case_map();
        case_r4();
        case_partial();
        case_expire();
        case_expire_append();
        case_expire_group();
        stall_every_case = 1'b1;
        case_basic();
        case_r2();
        case_r3();
        case_split_early();
        case_lost_frame();
        case_append_empty();
        case_r4();
        case_r9();
        case_partial();
        case_expire();
        case_expire_append();
        case_expire_group();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
