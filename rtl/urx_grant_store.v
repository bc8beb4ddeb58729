// Grant store: per-channel grant queues in the grant banks, with the look-ahead of the channel in work.
module urx_grant_store #(
    parameter CHANNELS = 48
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        app_valid,
    output wire        app_ready,
    input  wire [6:0]  app_channel,
    input  wire [63:0] app_entry,
    output wire        app_full,

    input  wire [6:0]  work_channel,
    input  wire        work_load,
    input  wire        work_retire,
    output wire        head_ready,
    output wire        head_valid,
    output wire [63:0] head_entry,

    input  wire        scan_req,
    input  wire [6:0]  scan_channel,
    output wire        scan_ack,
    output reg         scan_rvalid,
    output wire [63:0] scan_entry,
    input  wire        scan_retire,
    input  wire [6:0]  scan_retire_channel,

    output wire [CHANNELS-1:0] queue_empty
);

    localparam BANKS = CHANNELS / 8;

    // QUEUE POINTERS
    reg [4:0] head  [0:CHANNELS-1];
    reg [5:0] count [0:CHANNELS-1];

    reg [4:0] app_head;
    reg [5:0] app_count;
    reg [4:0] work_head;
    reg [5:0] work_count;
    reg [4:0] scan_head;
    reg [5:0] scan_count;

    integer i;
    always @(*) begin
        app_head   = 5'd0;
        app_count  = 6'd0;
        work_head  = 5'd0;
        work_count = 6'd0;
        scan_head  = 5'd0;
        scan_count = 6'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            app_head   = app_head | ({5{app_channel == i[6:0]}} & head[i]);
            app_count  = app_count | ({6{app_channel == i[6:0]}} & count[i]);
            work_head  = work_head | ({5{work_channel == i[6:0]}} & head[i]);
            work_count = work_count | ({6{work_channel == i[6:0]}} & count[i]);
            scan_head  = scan_head | ({5{scan_channel == i[6:0]}} & head[i]);
            scan_count = scan_count | ({6{scan_channel == i[6:0]}} & count[i]);
        end
    end

    assign app_full = app_count[5];

    genvar q;
    generate
        for (q = 0; q < CHANNELS; q = q + 1) begin : queue_state
            assign queue_empty[q] = count[q] == 6'd0;
        end
    endgenerate

    // Bank slot 0 of the eight-cycle round belongs to the missing scan.
    reg [2:0] phase;
    wire      scan_slot = phase == 3'd0;

    // LOOK-AHEAD
    reg [63:0] ahead       [0:2];
    reg [2:0]  ahead_valid;
    reg [1:0]  fetched;           // grants loaded or in flight
    reg        fetch_pending;     // read returns this cycle
    reg [1:0]  fetch_slot;

    wire [1:0] wanted = (work_count > 6'd2) ? 2'd3 : work_count[1:0];
    wire       fetch_want = ~work_load & (fetched < wanted);

    wire [3:0] work_bank = work_channel[6:3];
    wire [3:0] app_bank  = app_channel[6:3];
    wire [3:0] scan_bank = scan_channel[6:3];

    wire scan_wins_work = scan_req & scan_slot & (scan_bank == work_bank);
    wire fetch_go       = fetch_want & ~scan_wins_work;

    wire app_blocked = (fetch_want & (work_bank == app_bank))
                     | (scan_req & scan_slot & (scan_bank == app_bank));
    assign app_ready = ~rst & ~app_blocked;
    wire app_go      = app_valid & app_ready;
    wire app_write   = app_go & ~app_full;

    assign scan_ack = scan_req
                    & ~rst
                    & (scan_slot | ~((fetch_want & (work_bank == scan_bank)) | (app_valid & (app_bank == scan_bank))));

    // BANKS
    wire [63:0] bank_rdata [0:BANKS-1];
    wire [4:0]  fetch_next = work_head + {3'd0, fetched};
    wire [4:0]  app_slot   = app_head + app_count[4:0];

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            wire scan_here  = scan_ack & (scan_bank == b[3:0]);
            wire fetch_here = fetch_go & (work_bank == b[3:0]);
            wire app_here   = app_write & (app_bank == b[3:0]);

            reg [7:0] address;
            always @(*) begin
                if (scan_here) begin
                    address = {scan_channel[2:0], scan_head};
                end else if (fetch_here) begin
                    address = {work_channel[2:0], fetch_next};
                end else begin
                    address = {app_channel[2:0], app_slot};
                end
            end

            urx_ram_256x64 u_ram (
                .clk   (clk),
                .ce    (scan_here | fetch_here | app_here),
                .we    (app_here),
                .addr  (address),
                .wdata (app_entry),
                .rdata (bank_rdata[b])
            );
        end
    endgenerate

    // READ RETURNS
    reg [3:0] scan_bank_q;
    reg [3:0] fetch_bank_q;

    always @(posedge clk) begin
        scan_bank_q  <= scan_bank;
        fetch_bank_q <= work_bank;
    end

    reg [63:0] scan_data;
    reg [63:0] fetch_data;

    always @(*) begin
        scan_data  = 64'd0;
        fetch_data = 64'd0;
        for (i = 0; i < BANKS; i = i + 1) begin
            if (scan_bank_q == i[3:0]) begin
                scan_data = bank_rdata[i];
            end
            if (fetch_bank_q == i[3:0]) begin
                fetch_data = bank_rdata[i];
            end
        end
    end

    assign scan_entry = scan_data;

    always @(posedge clk) begin
        if (rst) begin
            scan_rvalid <= 1'b0;
        end else begin
            scan_rvalid <= scan_ack & (scan_count != 6'd0);
        end
    end

    // Position of the returning grant relative to the head, before this cycle's retirement.
    wire [1:0] return_offset = fetch_slot - work_head[1:0];
    wire       take_return   = fetch_pending & ~work_load;

    // A returning grant lands one place lower when the head retires in the same cycle.
    wire [1:0] land        = return_offset - {1'b0, work_retire};
    wire [2:0] return_mask = take_return ? (3'b001 << land) : 3'b000;

    // An append to the channel in work goes straight into the look-ahead when every older grant is already
    // there, which saves the bank read that would fetch it again.
    wire       snoop       = app_write & (app_channel == work_channel) & ~work_load
                           & ({4'd0, fetched} == work_count) & (work_count - {5'd0, work_retire} < 6'd3);
    wire [1:0] snoop_land  = work_count[1:0] - {1'b0, work_retire};
    wire [2:0] snoop_mask  = snoop ? (3'b001 << snoop_land) : 3'b000;

    always @(posedge clk) begin
        if (rst | work_load) begin
            ahead_valid   <= 3'b000;
            fetched       <= 2'd0;
            fetch_pending <= 1'b0;
        end else begin
            fetch_pending <= fetch_go;
            fetched       <= fetched + {1'b0, fetch_go} + {1'b0, snoop} - {1'b0, work_retire};
            if (work_retire) begin
                ahead_valid <= {1'b0, ahead_valid[2:1]} | return_mask | snoop_mask;
            end else begin
                ahead_valid <= ahead_valid | return_mask | snoop_mask;
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_go) begin
            fetch_slot <= fetch_next[1:0];
        end

        if (take_return & (land == 2'd0)) begin
            ahead[0] <= fetch_data;
        end else if (snoop & (snoop_land == 2'd0)) begin
            ahead[0] <= app_entry;
        end else if (work_retire) begin
            ahead[0] <= ahead[1];
        end

        if (take_return & (land == 2'd1)) begin
            ahead[1] <= fetch_data;
        end else if (snoop & (snoop_land == 2'd1)) begin
            ahead[1] <= app_entry;
        end else if (work_retire) begin
            ahead[1] <= ahead[2];
        end

        if (take_return & (land == 2'd2)) begin
            ahead[2] <= fetch_data;
        end else if (snoop & (snoop_land == 2'd2)) begin
            ahead[2] <= app_entry;
        end
    end

    assign head_valid = ahead_valid[0];
    assign head_entry = ahead[0];
    assign head_ready = ~work_load & (ahead_valid[0] | (work_count == 6'd0));

    // POINTER UPDATES
    // The new head and count of each requesting channel are computed once and steered by the decoded channel.
    wire app_work  = app_write & (app_channel == work_channel);
    wire app_scan  = app_write & (app_channel == scan_retire_channel);
    wire app_alone = app_write & ~(work_retire & app_work) & ~(scan_retire & app_scan);

    reg [4:0] retire_head;
    reg [5:0] retire_count;
    always @(*) begin
        retire_head  = 5'd0;
        retire_count = 6'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            retire_head  = retire_head | ({5{scan_retire_channel == i[6:0]}} & head[i]);
            retire_count = retire_count | ({6{scan_retire_channel == i[6:0]}} & count[i]);
        end
    end

    wire [4:0] work_head_next  = work_head + 5'd1;
    wire [5:0] work_count_next = work_count - {5'd0, ~app_work};
    wire [4:0] scan_head_next  = retire_head + 5'd1;
    wire [5:0] scan_count_next = retire_count - {5'd0, ~app_scan};
    wire [5:0] app_count_next  = app_count + 6'd1;

    integer c;
    always @(posedge clk) begin
        if (rst) begin
            phase <= 3'd0;
            for (c = 0; c < CHANNELS; c = c + 1) begin
                head[c]  <= 5'd0;
                count[c] <= 6'd0;
            end
        end else begin
            phase <= phase + 3'd1;
            for (c = 0; c < CHANNELS; c = c + 1) begin
                if (work_retire & (work_channel == c[6:0])) begin
                    head[c]  <= work_head_next;
                    count[c] <= work_count_next;
                end else if (scan_retire & (scan_retire_channel == c[6:0])) begin
                    head[c]  <= scan_head_next;
                    count[c] <= scan_count_next;
                end else if (app_alone & (app_channel == c[6:0])) begin
                    count[c] <= app_count_next;
                end
            end
        end
    end

endmodule
