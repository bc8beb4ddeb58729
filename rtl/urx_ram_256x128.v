// Single-port 256 x 128 SRAM wrapper around the kit macro.
module urx_ram_256x128 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

`ifdef URX_CLOCK_GATING
    // The macro is clocked only in cycles with an access and holds rd_out in the others. SE is tied low here
    // and goes onto scan_en when the flow inserts scan.
    wire macro_clk;

    urx_icg #(
        .DRIVE (8)
    ) u_clock_gate (
        .clk     (clk),
        .en      (ce),
        .test_en (1'b0),
        .gclk    (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );
`else
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );
`endif

endmodule
