// -----------------------------------------------------------------------------
// issue_stage.v    Issue output register and two-entry skid buffer
// -----------------------------------------------------------------------------

module issue_stage #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS)
) (
    input  wire                  clk,
    input  wire                  rst,

    // Packet of the grant register
    input  wire                  grant_valid,
    input  wire [WARP_BITS-1:0]  grant_warp,
    input  wire [55:0]           grant_instr,
    input  wire [31:0]           grant_mask,
    input  wire                  grant_redirect,
    input  wire [23:0]           grant_redirect_pc,
    output wire                  can_issue,

    // East link
    output wire                  iss_valid,
    output wire [WARP_BITS-1:0]  iss_warp,
    output wire [55:0]           iss_instr,
    output wire [31:0]           iss_mask,
    output wire                  iss_redirect,
    output wire [23:0]           iss_redirect_pc,
    input  wire                  iss_ready,
    output wire                  idle
);

    localparam WIDTH = WARP_BITS + 56 + 32 + 1 + 24;

    wire [WIDTH-1:0] incoming = {grant_warp, grant_instr, grant_mask, grant_redirect, grant_redirect_pc};

    // -------------------------------------------------------------------------
    // Output register and skid entries, a shift queue with entry 0 at the port
    // -------------------------------------------------------------------------

    reg              valid0;
    reg              valid1;
    reg              valid2;
    reg  [WIDTH-1:0] entry0;
    reg  [WIDTH-1:0] entry1;
    reg  [WIDTH-1:0] entry2;

    wire taken = valid0 & iss_ready;

    wire kept0 = taken ? valid1 : valid0;
    wire kept1 = taken ? valid2 : valid1;
    wire kept2 = ~taken & valid2;

    always @(posedge clk) begin
        if (rst) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid0 <= kept0 | grant_valid;
            valid1 <= kept1 | (kept0 & grant_valid);
            valid2 <= kept2 | (kept1 & grant_valid);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry0 <= {WIDTH{1'b0}};
        end else if (taken & valid1) begin
            entry0 <= entry1;
        end else if (~kept0) begin
            entry0 <= incoming;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry1 <= {WIDTH{1'b0}};
        end else if (taken & valid2) begin
            entry1 <= entry2;
        end else if (kept0 & ~kept1) begin
            entry1 <= incoming;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry2 <= {WIDTH{1'b0}};
        end else if (kept1 & ~kept2) begin
            entry2 <= incoming;
        end
    end

    // A grant needs room for itself and for the packet still in the grant register
    assign can_issue = ~valid2 & ~(valid1 & grant_valid);

    // The packet is withdrawn in the first cycle of reset, as every ready is
    assign iss_valid = valid0 & ~rst;
    assign {iss_warp, iss_instr, iss_mask, iss_redirect, iss_redirect_pc} = entry0;
    assign idle = ~valid0;

endmodule
