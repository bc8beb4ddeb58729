// MAP builder: takes MAP words and appends one grant a cycle to the channel queues.
module urx_map #(
    parameter CHANNELS = 48
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        map_valid,
    input  wire [63:0] map_data,
    output wire        map_ready,

    output wire        app_valid,
    input  wire        app_ready,
    output wire [6:0]  app_channel,
    output wire [63:0] app_entry,
    input  wire        app_full,

    output reg         evt_map_word,
    output reg         evt_grant,
    output reg         evt_drop_grant
);

    // WORD REGISTERS
    reg        word_valid;       // word in expansion
    reg [63:8] word;
    reg        skid_valid;       // word taken while the first one expands
    reg [63:8] skid;

    reg        header_valid;
    reg [6:0]  header_channel;
    reg [21:0] header_window;

    reg [23:0] grant_minislot;   // start of the grant being appended
    reg [3:0]  grants_left;      // grants after the current one

    wire take = map_valid & map_ready;

    // Bits 7:0 are reserved in both word types.
    wire unused_reserved = ^map_data[7:0];

    assign map_ready = ~rst & ~skid_valid;

    // WORD DECODE
    wire is_header = word[63:62] == 2'b10;
    wire is_grant  = word[63:62] == 2'b11;

    wire [6:0]  word_channel = word[61:55];
    wire        channel_ok   = {1'b0, word_channel} < CHANNELS;
    wire [13:0] word_sid     = word[61:48];
    wire [23:0] word_start   = word[47:24];
    wire [3:0]  word_iuc     = word[23:20];
    wire [7:0]  word_length  = word[19:12];
    wire [3:0]  word_count   = word[11:8];

    // The first grant of a word takes its start minislot straight from the word.
    reg first_grant;
    wire [23:0] minislot = first_grant ? word_start : grant_minislot;

    wire grant_now  = word_valid & is_grant;
    wire last_grant = first_grant ? (word_count == 4'd0) : (grants_left == 4'd0);

    assign app_valid   = grant_now & header_valid;
    assign app_channel = header_channel;
    assign app_entry   = {word_sid, minislot, word_iuc, header_window};

    // A grant without a valid header is dropped here, one a cycle like an append.
    wire grant_done = grant_now & (~header_valid | app_ready);
    wire word_done  = word_valid & (~is_grant | (grant_done & last_grant));

    // EXPANSION
    always @(posedge clk) begin
        if (rst) begin
            word_valid     <= 1'b0;
            skid_valid     <= 1'b0;
            header_valid   <= 1'b0;
            first_grant    <= 1'b1;
            grants_left    <= 4'd0;
            grant_minislot <= 24'd0;
        end else begin
            if (word_valid & is_header) begin
                header_valid <= channel_ok;
            end

            if (grant_done) begin
                first_grant    <= last_grant;
                grant_minislot <= minislot + {16'd0, word_length};
                if (first_grant) begin
                    grants_left <= word_count - 4'd1;
                end else begin
                    grants_left <= grants_left - 4'd1;
                end
            end

            if (~word_valid | word_done) begin
                word_valid <= skid_valid | take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (word_valid & is_header & channel_ok) begin
            header_channel <= word_channel;
            header_window  <= word[54:33];
        end

        if (~word_valid | word_done) begin
            if (skid_valid) begin
                word <= skid;
            end else begin
                word <= map_data[63:8];
            end
        end else if (take) begin
            skid <= map_data[63:8];
        end
    end

    // EVENTS
    always @(posedge clk) begin
        if (rst) begin
            evt_map_word   <= 1'b0;
            evt_grant      <= 1'b0;
            evt_drop_grant <= 1'b0;
        end else begin
            evt_map_word   <= take;
            evt_grant      <= app_valid & app_ready & ~app_full;
            evt_drop_grant <= (app_valid & app_ready & app_full)
                            | (grant_now & ~header_valid)
                            | (word_valid & is_header & ~channel_ok);
        end
    end

endmodule
