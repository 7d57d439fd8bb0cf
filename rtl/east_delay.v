// -----------------------------------------------------------------------------
// east_delay.v    Two-cycle delay of east links and control to shadow
// -----------------------------------------------------------------------------

module east_delay #(
    parameter WARP_BITS = 4
) (
    input  wire                   clk,
    input  wire                   core_reset,

    // East pins and the primary's readies
    input  wire                   wb_valid,
    input  wire [WARP_BITS-1:0]   wb_warp,
    input  wire [5:0]             wb_reg,
    input  wire                   wb_ready,
    input  wire                   br_valid,
    input  wire [WARP_BITS-1:0]   br_warp,
    input  wire [31:0]            br_taken_mask,
    input  wire [23:0]            br_fallthrough_pc,
    input  wire                   br_ready,
    input  wire                   iss_ready,

    // Core control events
    input  wire                   bist_request,
    input  wire                   inject_arm,
    input  wire [2:0]             inject_target,
    input  wire [5:0]             inject_bit_a,
    input  wire [5:0]             inject_bit_b,
    input  wire                   inject_two,

    // Reset one and two cycles late
    output wire                   reset_delayed,
    output wire                   shadow_reset,

    // Shadow side
    output wire                   shadow_wb_valid,
    output wire [WARP_BITS-1:0]   shadow_wb_warp,
    output wire [5:0]             shadow_wb_reg,
    output wire                   shadow_br_valid,
    output wire [WARP_BITS-1:0]   shadow_br_warp,
    output wire [31:0]            shadow_br_taken_mask,
    output wire [23:0]            shadow_br_fallthrough_pc,
    output wire                   shadow_iss_ready,
    output wire                   shadow_bist_request,
    output wire                   shadow_inject_arm,
    output wire [2:0]             shadow_inject_target,
    output wire [5:0]             shadow_inject_bit_a,
    output wire [5:0]             shadow_inject_bit_b,
    output wire                   shadow_inject_two
);

    // =========================================================================
    // Reset pipeline
    // =========================================================================

    // These two flops are the reset itself, one and two cycles late, and take
    // no reset of their own. Each data stage below is reset by the copy of the
    // reset that travels beside it, so a stage is cleared exactly when the
    // copy it feeds is in reset.
    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk) begin
        reset_stage1 <= core_reset;
        reset_stage2 <= reset_stage1;
    end

    assign reset_delayed = reset_stage1;
    assign shadow_reset  = reset_stage2;

    // =========================================================================
    // Stage 1
    // =========================================================================

    reg                   release_valid_1;
    reg [WARP_BITS-1:0]   release_warp_1;
    reg [5:0]             release_reg_1;
    reg                   outcome_valid_1;
    reg [WARP_BITS-1:0]   outcome_warp_1;
    reg [31:0]            outcome_mask_1;
    reg [23:0]            outcome_pc_1;
    reg                   iss_ready_1;
    reg                   bist_request_1;
    reg                   inject_arm_1;
    reg [2:0]             inject_target_1;
    reg [5:0]             inject_bit_a_1;
    reg [5:0]             inject_bit_b_1;
    reg                   inject_two_1;

    always @(posedge clk) begin
        if (core_reset) begin
            release_valid_1 <= 1'b0;
            release_warp_1  <= {WARP_BITS{1'b0}};
            release_reg_1   <= 6'd0;
            outcome_valid_1 <= 1'b0;
            outcome_warp_1  <= {WARP_BITS{1'b0}};
            outcome_mask_1  <= 32'd0;
            outcome_pc_1    <= 24'd0;
            iss_ready_1     <= 1'b0;
            bist_request_1  <= 1'b0;
            inject_arm_1    <= 1'b0;
            inject_target_1 <= 3'd7;
            inject_bit_a_1  <= 6'd0;
            inject_bit_b_1  <= 6'd0;
            inject_two_1    <= 1'b0;
        end else begin
            release_valid_1 <= wb_valid & wb_ready;
            release_warp_1  <= wb_warp;
            release_reg_1   <= wb_reg;
            outcome_valid_1 <= br_valid & br_ready;
            outcome_warp_1  <= br_warp;
            outcome_mask_1  <= br_taken_mask;
            outcome_pc_1    <= br_fallthrough_pc;
            iss_ready_1     <= iss_ready;
            bist_request_1  <= bist_request;
            inject_arm_1    <= inject_arm;
            inject_target_1 <= inject_target;
            inject_bit_a_1  <= inject_bit_a;
            inject_bit_b_1  <= inject_bit_b;
            inject_two_1    <= inject_two;
        end
    end

    // =========================================================================
    // Stage 2
    // =========================================================================

    reg                   release_valid_2;
    reg [WARP_BITS-1:0]   release_warp_2;
    reg [5:0]             release_reg_2;
    reg                   outcome_valid_2;
    reg [WARP_BITS-1:0]   outcome_warp_2;
    reg [31:0]            outcome_mask_2;
    reg [23:0]            outcome_pc_2;
    reg                   iss_ready_2;
    reg                   bist_request_2;
    reg                   inject_arm_2;
    reg [2:0]             inject_target_2;
    reg [5:0]             inject_bit_a_2;
    reg [5:0]             inject_bit_b_2;
    reg                   inject_two_2;

    always @(posedge clk) begin
        if (reset_stage1) begin
            release_valid_2 <= 1'b0;
            release_warp_2  <= {WARP_BITS{1'b0}};
            release_reg_2   <= 6'd0;
            outcome_valid_2 <= 1'b0;
            outcome_warp_2  <= {WARP_BITS{1'b0}};
            outcome_mask_2  <= 32'd0;
            outcome_pc_2    <= 24'd0;
            iss_ready_2     <= 1'b0;
            bist_request_2  <= 1'b0;
            inject_arm_2    <= 1'b0;
            inject_target_2 <= 3'd7;
            inject_bit_a_2  <= 6'd0;
            inject_bit_b_2  <= 6'd0;
            inject_two_2    <= 1'b0;
        end else begin
            release_valid_2 <= release_valid_1;
            release_warp_2  <= release_warp_1;
            release_reg_2   <= release_reg_1;
            outcome_valid_2 <= outcome_valid_1;
            outcome_warp_2  <= outcome_warp_1;
            outcome_mask_2  <= outcome_mask_1;
            outcome_pc_2    <= outcome_pc_1;
            iss_ready_2     <= iss_ready_1;
            bist_request_2  <= bist_request_1;
            inject_arm_2    <= inject_arm_1;
            inject_target_2 <= inject_target_1;
            inject_bit_a_2  <= inject_bit_a_1;
            inject_bit_b_2  <= inject_bit_b_1;
            inject_two_2    <= inject_two_1;
        end
    end

    // =========================================================================
    // Shadow side
    // =========================================================================

    assign shadow_wb_valid          = release_valid_2;
    assign shadow_wb_warp           = release_warp_2;
    assign shadow_wb_reg            = release_reg_2;
    assign shadow_br_valid          = outcome_valid_2;
    assign shadow_br_warp           = outcome_warp_2;
    assign shadow_br_taken_mask     = outcome_mask_2;
    assign shadow_br_fallthrough_pc = outcome_pc_2;
    assign shadow_iss_ready         = iss_ready_2;
    assign shadow_bist_request      = bist_request_2;
    assign shadow_inject_arm        = inject_arm_2;
    assign shadow_inject_target     = inject_target_2;
    assign shadow_inject_bit_a      = inject_bit_a_2;
    assign shadow_inject_bit_b      = inject_bit_b_2;
    assign shadow_inject_two        = inject_two_2;

endmodule
