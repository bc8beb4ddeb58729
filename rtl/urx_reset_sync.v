// Reset synchroniser that turns an active-low reset port into a synchronous active-high reset.
module urx_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output reg  rst_out
);

    reg first_stage;
    reg second_stage;

    // The scan flops of the kit have no reset pin, so the port is sampled like data and the
    // output is asserted and released three cycles after the port changes.
    always @(posedge clk) begin
        first_stage <= rst_n_in;
        second_stage <= first_stage;
        rst_out <= ~second_stage;
    end

endmodule
