// DOCSIS timestamp crossing from the timestamp clock to the core clock, with jump detection.
module urx_timestamp (
    input  wire        clk_ts,
    input  wire        rst_ts,
    input  wire [31:0] ts_value,
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_ts_core,  // timestamp reset, synchronised to clk_core
    output reg  [31:0] ts_now,
    output wire        ts_valid,
    output reg         evt_ts_jump
);

    // TIMESTAMP CLOCK SIDE
    // The port is Gray coded before its edge register, so the crossing starts at a flop and the
    // conversion uses the long input budget of the slow clock.
    reg  [31:0] ts_gray;
    reg         ts_started;   // ts_gray holds a value taken since the reset
    reg         jump_toggle;  // flips on every step other than +1
    wire [31:0] value_less_one;
    wire [31:0] gray_less_one;

    assign value_less_one = ts_value - 32'd1;
    assign gray_less_one = value_less_one ^ (value_less_one >> 1);

    // Every step is judged here, because a held value makes no change that the core could see, and a
    // step of +2 can reach it as two steps of +1. The first value after the reset is not a step.
    always @(posedge clk_ts) begin
        if (rst_ts) begin
            ts_gray <= 32'd0;
            ts_started <= 1'b0;
            jump_toggle <= 1'b0;
        end else begin
            ts_gray <= ts_value ^ (ts_value >> 1);
            ts_started <= 1'b1;
            if (ts_started && gray_less_one != ts_gray) begin
                jump_toggle <= ~jump_toggle;
            end
        end
    end

    // CROSSING
    wire [31:0] gray_core;
    wire        jump_core;

    urx_sync #(.WIDTH(32)) u_sync_value (
        .clk (clk_core),
        .d   (ts_gray),
        .q   (gray_core)
    );

    urx_sync u_sync_jump (
        .clk (clk_core),
        .d   (jump_toggle),
        .q   (jump_core)
    );

    // CORE SIDE
    reg  [31:0] binary_core;
    reg  [2:0]  settle;  // +1 steps still needed before the value is trusted
    reg         jump_seen;
    wire        changed;
    wire        step;
    wire        jumped;

    integer bit_index;

    always @(*) begin
        binary_core[31] = gray_core[31];
        for (bit_index = 30; bit_index >= 0; bit_index = bit_index - 1) begin
            binary_core[bit_index] = binary_core[bit_index + 1] ^ gray_core[bit_index];
        end
    end

    assign changed = (binary_core != ts_now);
    assign step = (binary_core == ts_now + 32'd1);
    assign jumped = (jump_core != jump_seen);

    // A multi-bit change can be sampled half way, and a jump also arrives as a flip of jump_core,
    // within a cycle of its value. Only the first odd change or flip of a jump is counted, and
    // every one restarts the wait for four clean steps.
    always @(posedge clk_core) begin
        ts_now <= binary_core;
        jump_seen <= jump_core;
        if (rst_core || rst_ts_core) begin
            settle <= 3'd4;
            evt_ts_jump <= 1'b0;
        end else if (jumped || (changed && !step)) begin
            settle <= 3'd4;
            evt_ts_jump <= (settle == 3'd0);
        end else if (changed) begin
            settle <= (settle == 3'd0) ? 3'd0 : settle - 3'd1;
            evt_ts_jump <= 1'b0;
        end else begin
            evt_ts_jump <= 1'b0;
        end
    end

    assign ts_valid = (settle == 3'd0);

endmodule
