// -----------------------------------------------------------------------------
// issue_select.v    Oldest-ready warp selection by age matrix
// -----------------------------------------------------------------------------

module issue_select #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS)
) (
    input  wire                      clk,
    input  wire                      rst,

    // Warp state, flags are the branch, push and pop bits of each head
    input  wire [NUM_WARPS-1:0]      head_valid,
    input  wire [NUM_WARPS-1:0]      head_load,
    input  wire [NUM_WARPS*3-1:0]    head_flags,
    input  wire [NUM_WARPS-1:0]      clear,
    input  wire [NUM_WARPS-1:0]      branch_wait,
    input  wire [NUM_WARPS-1:0]      refill_wait,
    input  wire                      queue_busy,
    input  wire                      can_issue,

    // Grant
    output wire [NUM_WARPS-1:0]      grant_next,
    output reg  [NUM_WARPS-1:0]      grant,
    output wire [WARP_BITS-1:0]      grant_warp,
    output wire [NUM_WARPS-1:0]      set_branch_wait,
    output wire [NUM_WARPS-1:0]      set_refill_wait
);

    // -------------------------------------------------------------------------
    // Ready warps
    // -------------------------------------------------------------------------

    wire [NUM_WARPS-1:0] ready;
    wire [NUM_WARPS-1:0] branch;
    wire [NUM_WARPS-1:0] pop;

    genvar w;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_ready
            wire push = head_flags[w*3 + 1];

            assign pop[w]    = head_flags[w*3];
            assign branch[w] = head_flags[w*3 + 2] & ~push & ~pop[w];
            assign ready[w]  = head_valid[w] & ~branch_wait[w] & ~refill_wait[w] & clear[w]
                             & ~((push | pop[w]) & queue_busy);
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Age matrix, older[v*NUM_WARPS + u] set when the head of v became valid
    // before the head of u. Only v < u is stored.
    // -------------------------------------------------------------------------

    wire [NUM_WARPS*NUM_WARPS-1:0] older;

    genvar v;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_row
            assign older[w*NUM_WARPS + w] = 1'b0;
            for (v = 0; v < w; v = v + 1) begin : g_pair
                reg first;

                // A head loaded in the same cycle as a lower warp's counts as younger
                always @(posedge clk) begin
                    if (rst) begin
                        first <= 1'b0;
                    end else if (head_load[w]) begin
                        first <= 1'b1;
                    end else if (head_load[v]) begin
                        first <= 1'b0;
                    end
                end

                assign older[v*NUM_WARPS + w] = first;
                assign older[w*NUM_WARPS + v] = ~first;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------

    reg [NUM_WARPS-1:0] blocked;

    integer i;
    integer j;
    always @(*) begin
        blocked = {NUM_WARPS{1'b0}};
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            for (j = 0; j < NUM_WARPS; j = j + 1) begin
                blocked[i] = blocked[i] | (ready[j] & older[j*NUM_WARPS + i]);
            end
        end
    end

    assign grant_next      = ready & ~blocked & {NUM_WARPS{can_issue}};
    assign set_branch_wait = grant_next & branch;
    assign set_refill_wait = grant_next & pop;

    always @(posedge clk) begin
        if (rst) begin
            grant <= {NUM_WARPS{1'b0}};
        end else begin
            grant <= grant_next;
        end
    end

    // Granted warp number
    reg [WARP_BITS-1:0] number;

    always @(*) begin
        number = {WARP_BITS{1'b0}};
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            if (grant[i]) begin
                number = number | i[WARP_BITS-1:0];
            end
        end
    end

    assign grant_warp = number;

endmodule
