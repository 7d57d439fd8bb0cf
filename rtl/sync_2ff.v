// -----------------------------------------------------------------------------
// sync_2ff.v    Two-flop synchronizer
// -----------------------------------------------------------------------------

module sync_2ff (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg capture;
    reg stable;

    always @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
            stable  <= 1'b0;
        end else begin
            capture <= d;
            stable  <= capture;
        end
    end

    assign q = stable;

endmodule
