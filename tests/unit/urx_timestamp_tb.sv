// Unit testbench for the timestamp crossing, its jump count and its valid flag.
`timescale 1ns / 1ps

module urx_timestamp_tb;

    reg clk_ts = 1'b0;
    reg clk_core = 1'b0;
    reg ts_rst_n = 1'b0;
    reg core_rst_n = 1'b0;

    always #48.828125 clk_ts = ~clk_ts;

    initial begin
        #0.3;
        forever #0.5 clk_core = ~clk_core;
    end

    wire        rst_ts;
    wire        rst_core;
    wire        rst_ts_core;
    reg  [31:0] ts_value = 32'd0;
    wire [31:0] ts_now;
    wire        ts_valid;
    wire        evt_ts_jump;

    urx_reset_sync u_ts_reset (.clk (clk_ts), .rst_n_in (ts_rst_n), .rst_out (rst_ts));
    urx_reset_sync u_core_reset (.clk (clk_core), .rst_n_in (core_rst_n), .rst_out (rst_core));
    urx_reset_sync u_ts_core_reset (.clk (clk_core), .rst_n_in (ts_rst_n), .rst_out (rst_ts_core));

    urx_timestamp dut (.*);

    int errors = 0;
    int jumps_seen = 0;
    int jumps_made = 0;

    // SOURCE
    bit jump_now = 0;
    bit [31:0] jump_to;

    always @(posedge clk_ts) begin
        if (jump_now) begin
            ts_value <= jump_to;
            jump_now <= 0;
        end else begin
            ts_value <= ts_value + 32'd1;
        end
    end

    // CHECKS
    // While ts_valid is high, ts_now must be one of the last two values registered on clk_ts.
    bit [31:0] registered_now;
    bit [31:0] registered_before;

    always @(posedge clk_ts) begin
        if (!rst_ts) begin
            registered_before <= registered_now;
            registered_now <= ts_value;
        end
    end

    // Events count once the core reset has been applied, since the state before that is the
    // random start state.
    bit armed = 0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            armed <= 1;
        end
        if (armed && evt_ts_jump) begin
            jumps_seen++;
        end
        if (armed && !rst_core && ts_valid && ts_now != registered_now && ts_now != registered_before) begin
            $display("ERROR: ts_now %h while the source holds %h", ts_now, registered_now);
            errors++;
        end
    end

    task automatic expect_valid(bit level, string when);
        if (ts_valid !== level) begin
            $display("ERROR: ts_valid %b %s", ts_valid, when);
            errors++;
        end
    endtask

    initial begin
        ts_value = 32'h1234_5678;
        repeat (6) @(posedge clk_ts);
        ts_rst_n <= 1'b1;
        core_rst_n <= 1'b1;

        // VALID AFTER BOTH RESETS
        repeat (3) @(posedge clk_ts);
        expect_valid(1'b0, "three ts cycles after reset");
        repeat (5) @(posedge clk_ts);
        repeat (4) @(posedge clk_core);
        expect_valid(1'b1, "eight ts cycles after reset");
        if (jumps_seen != 0) begin
            $display("ERROR: the first value after reset counted as a jump");
            errors++;
        end

        // JUMPS
        for (int i = 0; i < 20; i++) begin
            repeat (10) @(posedge clk_ts);
            jump_to = (i % 2) ? $urandom : ts_value - 32'd5;
            jump_now = 1;
            jumps_made++;
            @(posedge clk_ts);
            repeat (2) @(posedge clk_ts);
            expect_valid(1'b0, "two ts cycles after a jump");
            repeat (5) @(posedge clk_ts);
            repeat (4) @(posedge clk_core);
            expect_valid(1'b1, "seven ts cycles after a jump");
        end

        // A SECOND JUMP WHILE THE FIRST IS IGNORED
        repeat (10) @(posedge clk_ts);
        jump_to = 32'h8000_0000;
        jump_now = 1;
        jumps_made++;
        repeat (2) @(posedge clk_ts);
        jump_to = 32'h0000_0100;
        jump_now = 1;
        repeat (10) @(posedge clk_ts);
        expect_valid(1'b1, "after a double jump");

        // TIMESTAMP RESET ALONE
        ts_rst_n <= 1'b0;
        repeat (4) @(posedge clk_ts);
        repeat (4) @(posedge clk_core);
        expect_valid(1'b0, "during a ts reset");
        ts_rst_n <= 1'b1;
        repeat (9) @(posedge clk_ts);
        repeat (4) @(posedge clk_core);
        expect_valid(1'b1, "nine ts cycles after a ts reset");

        // CORE RESET ALONE
        @(posedge clk_core);
        core_rst_n <= 1'b0;
        repeat (32) @(posedge clk_core);
        core_rst_n <= 1'b1;
        repeat (4) @(posedge clk_core);
        expect_valid(1'b0, "right after a core reset");
        repeat (6) @(posedge clk_ts);
        repeat (4) @(posedge clk_core);
        expect_valid(1'b1, "six ts cycles after a core reset");

        repeat (20) @(posedge clk_ts);
        if (jumps_seen != jumps_made) begin
            $display("ERROR: jumps counted %0d, made %0d", jumps_seen, jumps_made);
            errors++;
        end
        $display("jumps made %0d, counted %0d", jumps_made, jumps_seen);
        if (errors == 0) begin
            $display("PASS urx_timestamp_tb");
        end else begin
            $display("FAIL urx_timestamp_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
