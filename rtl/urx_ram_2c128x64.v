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

`ifdef URX_CLOCK_GATING
    // Each port is clocked only in cycles with an access, and the read port holds rdata in the others. SE is
    // tied low here and goes onto scan_en when the flow inserts scan.
    wire write_clk;
    wire read_clk;

    urx_icg #(
        .DRIVE (8)
    ) u_write_gate (
        .clk     (wclk),
        .en      (we),
        .test_en (1'b0),
        .gclk    (write_clk)
    );

    urx_icg #(
        .DRIVE (8)
    ) u_read_gate (
        .clk     (rclk),
        .en      (re),
        .test_en (1'b0),
        .gclk    (read_clk)
    );

    // Whole words only
    fakeregfile_128x64 u_macro (
        .wclk      (write_clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );
`else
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
`endif

endmodule
