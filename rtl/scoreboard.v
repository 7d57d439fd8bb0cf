// -----------------------------------------------------------------------------
// scoreboard.v    Pending register writes and state signature
// -----------------------------------------------------------------------------

module scoreboard #(
    parameter NUM_WARPS  = 20,
    parameter WARP_BITS  = $clog2(NUM_WARPS),
    parameter DEPTH_BITS = $clog2(2 + 256 / NUM_WARPS)
) (
    input  wire                            clk,
    input  wire                            rst,

    // Releases
    input  wire                            wb_valid,
    input  wire [WARP_BITS-1:0]            wb_warp,
    input  wire [5:0]                      wb_reg,
    input  wire                            ready_block,
    input  wire                            ready_block_next,
    output wire                            wb_ready,
    output wire                            wb_ready_reg,

    // Heads and grant
    input  wire [NUM_WARPS*56-1:0]         head_instr,
    input  wire [NUM_WARPS-1:0]            grant_next,
    output wire [NUM_WARPS-1:0]            clear,

    // Signature inputs
    input  wire [NUM_WARPS*DEPTH_BITS-1:0] depth_bus,
    input  wire [NUM_WARPS-1:0]            branch_wait,
    input  wire [NUM_WARPS-1:0]            refill_wait,
    output reg  [31:0]                     signature,

    // Applied release and errors
    output reg                             applied_valid,
    output reg  [WARP_BITS-1:0]            applied_warp,
    output reg  [5:0]                      applied_reg,
    output wire                            miss_error,
    output reg                             range_error,
    output wire                            idle
);

    localparam [31:0]        WARPS_WORD = NUM_WARPS;
    localparam [WARP_BITS:0] WARP_LIMIT = WARPS_WORD[WARP_BITS:0];
    localparam WARP_STATE = 2 + DEPTH_BITS + 4 * 7;
    localparam STATE_BITS = NUM_WARPS * WARP_STATE;

    // -------------------------------------------------------------------------
    // Ready
    // -------------------------------------------------------------------------

    reg ready;

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ~ready_block_next;
        end
    end

    assign wb_ready     = ready & ~ready_block;
    assign wb_ready_reg = ready;

    wire accept   = wb_valid & wb_ready;
    wire in_range = ({1'b0, wb_warp} < WARP_LIMIT);

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------

    wire [NUM_WARPS-1:0]   hit_any;
    wire [NUM_WARPS-1:0]   busy;
    wire [STATE_BITS-1:0]  state;

    genvar w;
    genvar s;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_warp
            // The PC, branch and spare fields are not needed here
            /* verilator lint_off UNUSEDSIGNAL */
            wire [55:0] head     = head_instr[w*56 +: 56];
            /* verilator lint_on UNUSEDSIGNAL */
            wire        stack_op = head[26] | head[25];
            wire        writes   = head[31] & ~stack_op;
            wire [2:0]  reads    = head[30:28] & {3{~stack_op}};
            wire        released = accept & (wb_warp == w);

            reg  [3:0]  valid;
            wire [23:0] regs;
            wire [3:0]  hazard;
            wire [3:0]  hit;
            wire [3:0]  free       = ~valid;
            wire [3:0]  first_free = free & ~(free - 4'd1);
            wire        allocate   = grant_next[w] & writes;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 4'd0;
                end else begin
                    valid <= (valid & ~hit) | (first_free & {4{allocate}});
                end
            end

            for (s = 0; s < 4; s = s + 1) begin : g_slot
                reg [5:0] pending;

                always @(posedge clk) begin
                    if (rst) begin
                        pending <= 6'd0;
                    end else if (allocate & first_free[s]) begin
                        pending <= head[23:18];
                    end
                end

                assign hazard[s] = valid[s] & ((writes   & (head[23:18] == pending))
                                             | (reads[2] & (head[17:12] == pending))
                                             | (reads[1] & (head[11:6]  == pending))
                                             | (reads[0] & (head[5:0]   == pending)));
                assign hit[s]    = released & valid[s] & (wb_reg == pending);
                assign regs[s*6 +: 6] = pending;
            end

            assign clear[w]   = ~(|hazard) & (~writes | ~(&valid));
            assign hit_any[w] = |hit;
            assign busy[w]    = |valid;

            assign state[w*WARP_STATE +: WARP_STATE] = {refill_wait[w], branch_wait[w],
                                                        depth_bus[w*DEPTH_BITS +: DEPTH_BITS],
                                                        valid[3], regs[23:18], valid[2], regs[17:12],
                                                        valid[1], regs[11:6],  valid[0], regs[5:0]};
        end
    endgenerate

    assign idle = ~(|busy);

    // -------------------------------------------------------------------------
    // Applied release, from the accept edge. The miss is decided a cycle later
    // from the registered hits, to keep the wide OR off the input path.
    // -------------------------------------------------------------------------

    reg [NUM_WARPS-1:0] matched;

    always @(posedge clk) begin
        if (rst) begin
            applied_valid <= 1'b0;
            applied_warp  <= {WARP_BITS{1'b0}};
            applied_reg   <= 6'd0;
            matched       <= {NUM_WARPS{1'b0}};
            range_error   <= 1'b0;
        end else begin
            applied_valid <= accept & in_range;
            applied_warp  <= wb_warp;
            applied_reg   <= wb_reg;
            matched       <= hit_any;
            range_error   <= accept & ~in_range;
        end
    end

    assign miss_error = applied_valid & ~(|matched);

    // -------------------------------------------------------------------------
    // Signature, a 32-bit XOR fold of the state
    // -------------------------------------------------------------------------

    reg [31:0] fold;

    integer j;
    always @(*) begin
        fold = 32'd0;
        for (j = 0; j < STATE_BITS; j = j + 1) begin
            fold[j % 32] = fold[j % 32] ^ state[j];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            signature <= 32'd0;
        end else begin
            signature <= fold;
        end
    end

endmodule
