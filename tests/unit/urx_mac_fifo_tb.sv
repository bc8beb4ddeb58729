// Unit testbench for the MAC crossing FIFO with resets of each side in every cycle of a frame.
`timescale 1ns / 1ps

// Synchroniser model for this bench. The bits of the last change of d are taken one cycle late
// at random when that change falls within 200 ps before the edge, as a metastable first stage
// would do. A change of several bits at once can then be seen split over two cycles.
module urx_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;
    reg [WIDTH-1:0] before_change;
    reg [WIDTH-1:0] last_d;
    realtime        change_time = 0.0;

    always @(d) begin
        before_change = last_d;
        last_d = d;
        change_time = $realtime;
    end

    always @(posedge clk) begin
        for (int i = 0; i < WIDTH; i++) begin
            if ($realtime - change_time < 0.2 && d[i] !== before_change[i] && $urandom_range(0, 1) == 1) begin
                first_stage[i] <= before_change[i];
            end else begin
                first_stage[i] <= d[i];
            end
        end
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule

module urx_mac_fifo_tb;

    reg clk_mac = 1'b0;
    reg clk_core = 1'b0;
    reg mac_rst_n = 1'b0;
    reg core_rst_n = 1'b0;
    real mac_half = 0.64;
    real core_half = 0.5;

    initial begin
        #0.37;
        forever #(mac_half) clk_mac = ~clk_mac;
    end

    initial begin
        forever #(core_half) clk_core = ~clk_core;
    end

    // DUT
    wire         rst_mac;
    wire         rst_core;
    reg          mac_rx_valid = 1'b0;
    reg          mac_rx_sop = 1'b0;
    reg          mac_rx_eop = 1'b0;
    reg  [3:0]   mac_rx_empty = 4'd0;
    reg          mac_rx_error = 1'b0;
    reg  [127:0] mac_rx_data = 128'd0;
    wire         fifo_valid;
    reg          fifo_ready = 1'b1;
    wire [127:0] fifo_data;
    wire         fifo_sop;
    wire         fifo_eop;
    wire [3:0]   fifo_empty;
    wire         fifo_error;
    wire         evt_mac_error;
    wire         evt_mac_reset_drop;
    wire         mac_stopped;

    urx_reset_sync u_mac_reset (.clk (clk_mac), .rst_n_in (mac_rst_n), .rst_out (rst_mac));
    urx_reset_sync u_core_reset (.clk (clk_core), .rst_n_in (core_rst_n), .rst_out (rst_core));

    urx_mac_fifo dut (.*);

    // FRAMES
    // Every beat carries its frame number and beat number, so a delivered beat names its source.
    int errors = 0;
    int frames_sent = 0;
    int frame_beats [int];
    bit frame_error [int];
    int frames_complete = 0;
    int frames_cut = 0;
    int drop_events = 0;
    int error_events = 0;
    int last_frame_out = -1;
    int ready_percent = 100;
    int idle_percent = 0;
    bit sending = 0;

    function automatic bit [127:0] beat_data(int frame, int beat);
        return {32'hA5A5_0000 | 32'(beat), 32'(frame), ~32'(frame), 32'(frame * 977 + beat)};
    endfunction

    task automatic send_frame(int beats);
        int frame;
        frame = frames_sent;
        frames_sent++;
        frame_beats[frame] = beats;
        frame_error[frame] = ($urandom_range(0, 9) == 0);
        for (int beat = 0; beat < beats; beat++) begin
            mac_rx_valid <= 1'b1;
            mac_rx_sop <= (beat == 0);
            mac_rx_eop <= (beat == beats - 1);
            mac_rx_empty <= (beat == beats - 1) ? 4'($urandom_range(0, 15)) : 4'd0;
            mac_rx_error <= (beat == beats - 1) && frame_error[frame];
            mac_rx_data <= beat_data(frame, beat);
            @(posedge clk_mac);
        end
        mac_rx_valid <= 1'b0;
        while ($urandom_range(0, 99) < idle_percent) begin
            @(posedge clk_mac);
        end
    endtask

    // MONITOR
    int  out_frame = -1;
    int  out_beat = 0;
    bit  out_open = 0;

    always @(posedge clk_core) begin
        fifo_ready <= ($urandom_range(0, 99) < ready_percent);
        if (evt_mac_reset_drop) drop_events++;
        if (evt_mac_error) error_events++;
        if (fifo_valid && rst_core) begin
            $display("ERROR: fifo_valid during a core reset");
            errors++;
        end
        if (rst_core) begin
            out_open = 0;
        end
        if (armed_core && fifo_valid && fifo_ready) begin
            check_beat();
        end
    end

    task automatic check_beat();
        int frame;
        int beat;
        bit inserted;
        frame = fifo_data[95:64];
        beat = fifo_data[111:96];
        inserted = fifo_eop && fifo_error && fifo_empty == 4'd15 && fifo_data == 128'd0;
        if (fifo_sop) begin
            if (out_open) begin
                $display("ERROR: sop inside frame %0d", out_frame);
                errors++;
            end
            if (frame <= last_frame_out || !frame_beats.exists(frame)) begin
                $display("ERROR: frame %0d out of order after %0d", frame, last_frame_out);
                errors++;
            end
            out_frame = frame;
            out_beat = 0;
            out_open = 1;
            last_frame_out = frame;
        end else if (!out_open) begin
            $display("ERROR: beat outside a frame");
            errors++;
            return;
        end
        if (inserted && !fifo_sop) begin
            frames_cut++;
            out_open = 0;
            return;
        end
        if (fifo_data != beat_data(out_frame, out_beat)) begin
            $display("ERROR: frame %0d beat %0d carries %h", out_frame, out_beat, fifo_data);
            errors++;
        end
        if (fifo_eop != (out_beat == frame_beats[out_frame] - 1)) begin
            $display("ERROR: frame %0d beat %0d eop %0d", out_frame, out_beat, fifo_eop);
            errors++;
        end
        if (fifo_eop) begin
            if (fifo_error != frame_error[out_frame]) begin
                $display("ERROR: frame %0d error flag", out_frame);
                errors++;
            end
            frames_complete++;
            out_open = 0;
        end
        out_beat++;
    endtask

    // POINTER CHECK
    // A Gray pointer may change in one bit a cycle, or go to zero while both sides are in reset.
    bit [7:0] last_write_gray = 8'd0;
    bit [7:0] last_read_gray = 8'd0;
    bit       both_reset_mac;
    bit       both_reset_core;
    int       pointer_changes = 0;
    // Checks start once a reset has been applied for eight cycles, since the state before that is
    // the random start state.
    bit       armed_core = 0;
    bit       armed_mac = 0;
    int       core_reset_cycles = 0;
    int       mac_reset_cycles = 0;

    always @(posedge clk_core) begin
        core_reset_cycles <= rst_core ? core_reset_cycles + 1 : 0;
        if (core_reset_cycles >= 8) begin
            armed_core <= 1;
        end
    end

    always @(posedge clk_mac) begin
        mac_reset_cycles <= rst_mac ? mac_reset_cycles + 1 : 0;
        if (mac_reset_cycles >= 8) begin
            armed_mac <= 1;
        end
    end

    always @(posedge clk_mac) begin
        both_reset_mac = rst_mac && dut.core_reset_mac;
        if (armed_mac && dut.write_gray !== last_write_gray) begin
            pointer_changes++;
            if ($countones(dut.write_gray ^ last_write_gray) != 1 && !(both_reset_mac && dut.write_gray == 8'd0)) begin
                $display("ERROR: write pointer jumped %h to %h", last_write_gray, dut.write_gray);
                errors++;
            end
        end
        last_write_gray = dut.write_gray;
    end

    always @(posedge clk_core) begin
        both_reset_core = rst_core && dut.mac_reset_core;
        if (armed_core && dut.read_gray !== last_read_gray) begin
            if ($countones(dut.read_gray ^ last_read_gray) != 1 && !(both_reset_core && dut.read_gray == 8'd0)) begin
                $display("ERROR: read pointer jumped %h to %h", last_read_gray, dut.read_gray);
                errors++;
            end
        end
        last_read_gray = dut.read_gray;
    end

    // TRAFFIC
    task automatic traffic(int frames, int min_beats, int max_beats);
        @(posedge clk_mac);
        for (int i = 0; i < frames; i++) begin
            send_frame($urandom_range(min_beats, max_beats));
        end
    endtask

    task automatic settle();
        repeat (400) @(posedge clk_core);
    endtask

    task automatic report(string name, int sent_before, int complete_before, int cut_before, int drops_before);
        $display("%-44s sent %0d complete %0d cut %0d drop events %0d", name, frames_sent - sent_before,
                 frames_complete - complete_before, frames_cut - cut_before, drop_events - drops_before);
    endtask

    int sent_mark, complete_mark, cut_mark, drop_mark;

    task automatic mark();
        sent_mark = frames_sent;
        complete_mark = frames_complete;
        cut_mark = frames_cut;
        drop_mark = drop_events;
    endtask

    int seed = 1;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // BOTH RESETS FROM POWER UP
        repeat (40) @(posedge clk_mac);
        mac_rst_n <= 1'b1;
        core_rst_n <= 1'b1;
        repeat (40) @(posedge clk_mac);

        // PLAIN TRAFFIC
        mark();
        traffic(300, 4, 40);
        settle();
        report("plain traffic", sent_mark, complete_mark, cut_mark, drop_mark);
        if (frames_complete - complete_mark != 300 || drop_events != drop_mark) begin
            $display("ERROR: plain traffic lost frames");
            errors++;
        end

        // OVERFLOW
        mark();
        ready_percent = 40;
        traffic(200, 4, 80);
        settle();
        ready_percent = 100;
        settle();
        report("overflow, ready 40%", sent_mark, complete_mark, cut_mark, drop_mark);
        if ((frames_complete - complete_mark) + (drop_events - drop_mark) != 200 ||
            (frames_cut - cut_mark) > (drop_events - drop_mark)) begin
            $display("ERROR: overflow accounting");
            errors++;
        end

        // MAC RESET IN EVERY CYCLE OF A FRAME
        mark();
        for (int when = 0; when < 24; when++) begin
            fork
                begin
                    @(posedge clk_mac);
                    send_frame(20);
                    traffic(6, 4, 12);
                end
                begin
                    repeat (when) @(posedge clk_mac);
                    mac_rst_n <= 1'b0;
                    repeat (32) @(posedge clk_mac);
                    mac_rst_n <= 1'b1;
                end
            join
            traffic(10, 4, 12);
            repeat ($urandom_range(0, 3)) @(posedge clk_core);
        end
        settle();
        report("mac_rst_n in each cycle of a frame", sent_mark, complete_mark, cut_mark, drop_mark);

        // CORE RESET IN EVERY CYCLE OF A FRAME
        mark();
        for (int when = 0; when < 24; when++) begin
            fork
                begin
                    @(posedge clk_mac);
                    send_frame(20);
                    traffic(6, 4, 12);
                end
                begin
                    repeat (when) @(posedge clk_core);
                    core_rst_n <= 1'b0;
                    repeat (32) @(posedge clk_core);
                    core_rst_n <= 1'b1;
                end
            join
            traffic(10, 4, 12);
        end
        settle();
        report("core_rst_n in each cycle of a frame", sent_mark, complete_mark, cut_mark, drop_mark);

        // BOTH RESETS, SHIFTED AGAINST EACH OTHER
        mark();
        for (int shift = -20; shift <= 20; shift += 4) begin
            fork
                traffic(8, 4, 16);
                begin
                    repeat (10) @(posedge clk_mac);
                    if (shift < 0) begin
                        core_rst_n <= 1'b0;
                        repeat (-shift) @(posedge clk_mac);
                        mac_rst_n <= 1'b0;
                    end else begin
                        mac_rst_n <= 1'b0;
                        repeat (shift) @(posedge clk_mac);
                        core_rst_n <= 1'b0;
                    end
                    repeat (40) @(posedge clk_mac);
                    if ($urandom_range(0, 1)) begin
                        mac_rst_n <= 1'b1;
                        repeat ($urandom_range(0, 20)) @(posedge clk_mac);
                        core_rst_n <= 1'b1;
                    end else begin
                        core_rst_n <= 1'b1;
                        repeat ($urandom_range(0, 20)) @(posedge clk_mac);
                        mac_rst_n <= 1'b1;
                    end
                end
            join
            traffic(10, 4, 12);
        end
        settle();
        report("both resets shifted", sent_mark, complete_mark, cut_mark, drop_mark);

        // FRAMES FROM THE FIRST CYCLE AFTER A RESET
        mark();
        mac_rst_n <= 1'b0;
        repeat (32) @(posedge clk_mac);
        mac_rst_n <= 1'b1;
        @(negedge rst_mac);
        traffic(40, 4, 6);
        settle();
        report("frames from the first cycle after a MAC reset", sent_mark, complete_mark, cut_mark, drop_mark);
        if (drop_events == drop_mark || (frames_complete - complete_mark) + (drop_events - drop_mark) != 40) begin
            $display("ERROR: frames after a MAC reset must be dropped and counted until the flush ends");
            errors++;
        end

        mark();
        core_rst_n <= 1'b0;
        repeat (32) @(posedge clk_core);
        core_rst_n <= 1'b1;
        @(negedge rst_core);
        traffic(40, 4, 6);
        settle();
        report("frames from the first cycle after a core reset", sent_mark, complete_mark, cut_mark, drop_mark);
        if ((frames_complete - complete_mark) + (drop_events - drop_mark) != 40) begin
            $display("ERROR: frames after a core reset must be delivered or counted");
            errors++;
        end

        // PLAIN TRAFFIC AGAIN
        mark();
        traffic(300, 4, 40);
        settle();
        report("plain traffic after the resets", sent_mark, complete_mark, cut_mark, drop_mark);
        if (frames_complete - complete_mark != 300) begin
            $display("ERROR: traffic did not recover");
            errors++;
        end

        if (error_events == 0) begin
            $display("ERROR: no error events seen");
            errors++;
        end
        $display("pointer changes %0d, error events %0d", pointer_changes, error_events);
        if (errors == 0) begin
            $display("PASS urx_mac_fifo_tb");
        end else begin
            $display("FAIL urx_mac_fifo_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
