// Two-flop synchroniser for signals that cross into the clock clk.
module urx_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;  // may go metastable, feeds second_stage only
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk) begin
        first_stage <= d;
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule
