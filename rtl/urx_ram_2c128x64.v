// Two-clock 128 x 64 register file wrapper around the kit macro.
module urx_ram_2c128x64 (
    input  wire        wclk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        rclk,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    // Whole words only
    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
