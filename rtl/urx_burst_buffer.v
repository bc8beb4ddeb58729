// Burst buffer: 64 slots of 16 lines striped over four macros, with slot links and the free list.
module urx_burst_buffer (
    input  wire         clk,
    input  wire         rst,

    input  wire         buf_wr_valid,
    input  wire [5:0]   buf_wr_slot,
    input  wire [3:0]   buf_wr_line,
    input  wire [127:0] buf_wr_data,
    input  wire         buf_wr_close,
    input  wire [3:0]   buf_wr_empty,

    output reg          buf_alloc_valid,
    output reg  [5:0]   buf_alloc_slot,
    input  wire         buf_alloc_take,

    input  wire         buf_link_valid,
    input  wire [5:0]   buf_link_from,
    input  wire [5:0]   buf_link_to,

    input  wire         buf_chain_valid,
    input  wire [5:0]   buf_chain_head,
    input  wire [5:0]   buf_chain_tail,
    output wire         buf_chain_ready,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [5:0]   rd_slot,
    input  wire [3:0]   rd_line,
    output reg  [127:0] rd_data,

    input  wire [5:0]   meta_slot,
    output wire [5:0]   meta_next,
    output wire [3:0]   meta_lines,
    output wire [3:0]   meta_empty,

    input  wire         rel_free_valid,
    input  wire [5:0]   rel_free_slot,

    output reg  [6:0]   free_slots
);

    // SLOT TABLES
    reg [5:0] next_slot  [0:63];
    reg [3:0] last_line  [0:63];
    reg [3:0] last_empty [0:63];

    always @(posedge clk) begin
        if (buf_link_valid) begin
            next_slot[buf_link_from] <= buf_link_to;
        end
        if (buf_wr_valid & buf_wr_close) begin
            last_line[buf_wr_slot]  <= buf_wr_line;
            last_empty[buf_wr_slot] <= buf_wr_empty;
        end
    end

    assign meta_next  = next_slot[meta_slot];
    assign meta_lines = last_line[meta_slot];
    assign meta_empty = last_empty[meta_slot];

    // WRITE STAGE
    reg         write_valid;
    reg [5:0]   write_slot;
    reg [3:0]   write_line;
    reg [127:0] write_data;

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= buf_wr_valid;
        end
        write_slot <= buf_wr_slot;
        write_line <= buf_wr_line;
        write_data <= buf_wr_data;
    end

    // A read that meets the write on one macro waits a cycle.
    assign rd_ready = ~(write_valid & (write_line[1:0] == rd_line[1:0]));
    wire read_go    = rd_valid & rd_ready;

    // MACROS
    wire [127:0] line_rdata [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : line
            wire write_here = write_valid & (write_line[1:0] == m[1:0]);
            wire read_here  = read_go & (rd_line[1:0] == m[1:0]);

            urx_ram_256x128 u_ram (
                .clk   (clk),
                .ce    (write_here | read_here),
                .we    (write_here),
                .addr  (write_here ? {write_slot, write_line[3:2]} : {rd_slot, rd_line[3:2]}),
                .wdata (write_data),
                .rdata (line_rdata[m])
            );
        end
    endgenerate

    reg [1:0] read_macro;

    always @(posedge clk) begin
        read_macro <= rd_line[1:0];
    end

    always @(*) begin
        case (read_macro)
            2'd0:    rd_data = line_rdata[0];
            2'd1:    rd_data = line_rdata[1];
            2'd2:    rd_data = line_rdata[2];
            default: rd_data = line_rdata[3];
        endcase
    end

    // CHAIN RELEASE
    reg       chain_busy;
    reg [5:0] chain_slot;
    reg [5:0] chain_end;

    assign buf_chain_ready = ~rst & ~chain_busy;

    always @(posedge clk) begin
        if (rst) begin
            chain_busy <= 1'b0;
        end else if (chain_busy) begin
            chain_busy <= chain_slot != chain_end;
        end else begin
            chain_busy <= buf_chain_valid;
        end

        if (chain_busy) begin
            chain_slot <= next_slot[chain_slot];
        end else begin
            chain_slot <= buf_chain_head;
            chain_end  <= buf_chain_tail;
        end
    end

    // FREE LIST
    // The offered slot is already out of the free map, so a take needs no mask on the next pick.
    reg  [63:0] free_map;
    wire [63:0] lowest_free = free_map & (~free_map + 64'd1);

    reg [5:0] lowest_slot;
    integer i;
    always @(*) begin
        lowest_slot = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (lowest_free[i]) begin
                lowest_slot = lowest_slot | i[5:0];
            end
        end
    end

    wire        offer_new = ~buf_alloc_valid | buf_alloc_take;
    wire [63:0] release_free = rel_free_valid ? (64'd1 << rel_free_slot) : 64'd0;
    wire [63:0] chain_free   = chain_busy ? (64'd1 << chain_slot) : 64'd0;
    wire [63:0] returned     = release_free | chain_free;

    always @(posedge clk) begin
        if (rst) begin
            free_map        <= {64{1'b1}};
            buf_alloc_valid <= 1'b0;
            buf_alloc_slot  <= 6'd0;
            free_slots      <= 7'd64;
        end else begin
            if (offer_new) begin
                free_map        <= (free_map & ~lowest_free) | returned;
                buf_alloc_valid <= free_map != 64'd0;
                buf_alloc_slot  <= lowest_slot;
            end else begin
                free_map <= free_map | returned;
            end
            free_slots <= free_slots
                        + {6'd0, rel_free_valid}
                        + {6'd0, chain_busy}
                        - {6'd0, buf_alloc_valid & buf_alloc_take};
        end
    end

endmodule
