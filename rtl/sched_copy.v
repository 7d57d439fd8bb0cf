// -----------------------------------------------------------------------------
// sched_copy.v    One lockstep scheduler copy
// -----------------------------------------------------------------------------

module sched_copy #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS)
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,

    // West link
    input  wire                   accept_valid,
    input  wire [WARP_BITS-1:0]   accept_warp,
    input  wire                   write_valid,
    input  wire [WARP_BITS-1:0]   write_warp,
    input  wire                   write_parity,
    input  wire [63:0]            write_code,
    output wire [NUM_WARPS-1:0]   dec_ready,

    // East link
    output wire                   iss_valid,
    output wire [WARP_BITS-1:0]   iss_warp,
    output wire [55:0]            iss_instr,
    output wire [31:0]            iss_mask,
    output wire                   iss_redirect,
    output wire [23:0]            iss_redirect_pc,
    input  wire                   iss_ready,

    // Releases and branch outcomes
    input  wire                   wb_valid,
    input  wire [WARP_BITS-1:0]   wb_warp,
    input  wire [5:0]             wb_reg,
    output wire                   wb_ready,
    input  wire                   br_valid,
    input  wire [WARP_BITS-1:0]   br_warp,
    input  wire [31:0]            br_taken_mask,
    input  wire [23:0]            br_fallthrough_pc,
    output wire                   br_ready,

    // Control
    input  wire                   bist_request,
    input  wire                   inject_arm,
    input  wire                   inject_ibuf,
    input  wire                   inject_stack,
    input  wire [63:0]            inject_flip,

    // Status
    output wire                   bist_busy,
    output wire                   bist_done,
    output wire                   bist_refused,
    output wire                   bist_pass,
    output wire [2:0]             bist_fail_sram,
    output wire [7:0]             bist_fail_addr,
    output reg                    event_valid,
    output reg  [3:0]             event_code,
    output reg  [4:0]             event_warp,
    output reg                    corrected,
    output reg                    uncorrectable,
    output reg                    stack_fault,
    output wire [(114 + WARP_BITS) + NUM_WARPS + 2 + 32 + (1 + WARP_BITS + 6)
                 + (1 + WARP_BITS + 1) + 2 - 1:0] compare_vector
);

    localparam DEPTH_BITS   = $clog2(2 + 256 / NUM_WARPS);
    localparam COMPARE_BITS = (114 + WARP_BITS) + NUM_WARPS + 2 + 32 + (1 + WARP_BITS + 6)
                            + (1 + WARP_BITS + 1) + 2;

    // -------------------------------------------------------------------------
    // Scheduling state reset, also pulsed at the end of memory BIST
    // -------------------------------------------------------------------------

    wire bist_clear;
    wire state_rst = rst | bist_clear;

    // -------------------------------------------------------------------------
    // Error injection, one armed word for either SRAM group
    // -------------------------------------------------------------------------

    reg        inject_ibuf_armed;
    reg        inject_stack_armed;
    reg [63:0] inject_pattern;
    wire       ibuf_write_fire;
    wire       stack_write_fire;

    always @(posedge clk) begin
        if (rst) begin
            inject_ibuf_armed  <= 1'b0;
            inject_stack_armed <= 1'b0;
            inject_pattern     <= 64'd0;
        end else if (inject_arm) begin
            inject_ibuf_armed  <= inject_ibuf;
            inject_stack_armed <= inject_stack;
            inject_pattern     <= inject_flip;
        end else begin
            inject_ibuf_armed  <= inject_ibuf_armed & ~ibuf_write_fire;
            inject_stack_armed <= inject_stack_armed & ~stack_write_fire;
        end
    end

    wire [63:0] ibuf_flip  = inject_pattern & {64{inject_ibuf_armed}};
    wire [63:0] stack_flip = inject_pattern & {64{inject_stack_armed}};

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------

    wire [NUM_WARPS-1:0]            dec_ready_reg;
    wire [NUM_WARPS-1:0]            head_valid;
    wire [NUM_WARPS*56-1:0]         head_instr;
    wire [NUM_WARPS*3-1:0]          head_flags;
    wire [NUM_WARPS-1:0]            head_load;
    wire [NUM_WARPS-1:0]            grant_next;
    wire [NUM_WARPS-1:0]            grant;
    wire [WARP_BITS-1:0]            grant_warp;
    wire [55:0]                     grant_instr;
    wire [31:0]                     grant_mask;
    wire                            grant_redirect;
    wire [23:0]                     grant_redirect_pc;
    wire [NUM_WARPS-1:0]            set_branch_wait;
    wire [NUM_WARPS-1:0]            set_refill_wait;
    wire [NUM_WARPS-1:0]            branch_wait;
    wire [NUM_WARPS-1:0]            refill_wait;
    wire [NUM_WARPS-1:0]            clear;
    wire [NUM_WARPS*DEPTH_BITS-1:0] depth_bus;
    wire                            queue_busy;
    wire                            can_issue;
    wire                            wb_ready_reg;
    wire                            br_ready_reg;
    wire [31:0]                     signature;

    wire                            busy_next;
    wire                            running_next;
    wire                            bist_select;
    wire                            bist_ibuf_read;
    wire                            bist_ibuf_write;
    wire                            bist_stack_enable;
    wire                            bist_stack_write;
    wire [7:0]                      bist_addr;
    wire                            bist_data;
    wire [4*64-1:0]                 ibuf_read_data;
    wire [63:0]                     stack_read_data;

    wire                            ibuf_idle;
    wire                            stack_idle;
    wire                            score_idle;
    wire                            issue_idle;

    genvar w;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_flags
            assign head_flags[w*3 +: 3] = head_instr[w*56 + 25 +: 3];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Units
    // -------------------------------------------------------------------------

    wire                 parity_error;
    wire                 input_range_error;
    wire [WARP_BITS-1:0] input_warp;
    wire                 ibuf_corrected;
    wire [WARP_BITS-1:0] ibuf_corrected_warp;
    wire                 ibuf_uncorrectable;
    wire [WARP_BITS-1:0] ibuf_uncorrectable_warp;

    instr_buffer #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_ibuf (
        .clk                    (clk),
        .rst                    (state_rst),
        .scan_en                (scan_en),
        .accept_valid           (accept_valid),
        .accept_warp            (accept_warp),
        .write_valid            (write_valid),
        .write_warp             (write_warp),
        .write_parity           (write_parity),
        .write_code             (write_code),
        .ready_block            (rst | bist_request),
        .ready_block_next       (busy_next),
        .dec_ready              (dec_ready),
        .dec_ready_reg          (dec_ready_reg),
        .head_valid             (head_valid),
        .head_instr             (head_instr),
        .head_load              (head_load),
        .grant_next             (grant_next),
        .grant                  (grant),
        .grant_instr            (grant_instr),
        .idle                   (ibuf_idle),
        .parity_error           (parity_error),
        .range_error            (input_range_error),
        .input_warp             (input_warp),
        .ecc_corrected          (ibuf_corrected),
        .ecc_corrected_warp     (ibuf_corrected_warp),
        .ecc_uncorrectable      (ibuf_uncorrectable),
        .ecc_uncorrectable_warp (ibuf_uncorrectable_warp),
        .bist_select            (bist_select),
        .bist_read              (bist_ibuf_read),
        .bist_write             (bist_ibuf_write),
        .bist_addr              (bist_addr[5:0]),
        .bist_data              (bist_data),
        .bist_read_data         (ibuf_read_data),
        .inject_flip            (ibuf_flip),
        .write_fire             (ibuf_write_fire)
    );

    wire                 applied_outcome;
    wire [WARP_BITS-1:0] applied_outcome_warp;
    wire                 applied_outcome_split;
    wire                 branch_range_error;
    wire [WARP_BITS-1:0] branch_range_warp;
    wire                 waitless_error;
    wire [WARP_BITS-1:0] queue_warp;
    wire                 overflow;
    wire                 underflow;
    wire [WARP_BITS-1:0] port_warp;
    wire                 stack_corrected;
    wire                 stack_uncorrectable;
    wire [WARP_BITS-1:0] refill_warp;

    div_stack #(
        .NUM_WARPS  (NUM_WARPS),
        .WARP_BITS  (WARP_BITS),
        .DEPTH_BITS (DEPTH_BITS)
    ) u_stack (
        .clk               (clk),
        .rst               (state_rst),
        .scan_en           (scan_en),
        .br_valid          (br_valid),
        .br_warp           (br_warp),
        .br_taken_mask     (br_taken_mask),
        .br_fallthrough_pc (br_fallthrough_pc),
        .ready_block       (rst),
        .ready_block_next  (running_next),
        .br_ready          (br_ready),
        .br_ready_reg      (br_ready_reg),
        .set_branch_wait   (set_branch_wait),
        .set_refill_wait   (set_refill_wait),
        .grant             (grant),
        .grant_warp        (grant_warp),
        .grant_flags       (grant_instr[26:25]),
        .grant_target      (grant_instr[23:0]),
        .grant_mask        (grant_mask),
        .grant_redirect    (grant_redirect),
        .grant_redirect_pc (grant_redirect_pc),
        .branch_wait       (branch_wait),
        .refill_wait       (refill_wait),
        .queue_busy        (queue_busy),
        .depth_bus         (depth_bus),
        .idle              (stack_idle),
        .applied_valid     (applied_outcome),
        .applied_warp      (applied_outcome_warp),
        .applied_split     (applied_outcome_split),
        .range_error       (branch_range_error),
        .range_warp        (branch_range_warp),
        .waitless_error    (waitless_error),
        .queue_warp        (queue_warp),
        .overflow          (overflow),
        .underflow         (underflow),
        .port_warp         (port_warp),
        .ecc_corrected     (stack_corrected),
        .ecc_uncorrectable (stack_uncorrectable),
        .refill_warp       (refill_warp),
        .bist_select       (bist_select),
        .bist_enable       (bist_stack_enable),
        .bist_write        (bist_stack_write),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bist_read_data    (stack_read_data),
        .inject_flip       (stack_flip),
        .write_fire        (stack_write_fire)
    );

    wire                 applied_release;
    wire [WARP_BITS-1:0] applied_release_warp;
    wire [5:0]           applied_release_reg;
    wire                 release_miss_error;
    wire                 release_range_error;

    scoreboard #(
        .NUM_WARPS  (NUM_WARPS),
        .WARP_BITS  (WARP_BITS),
        .DEPTH_BITS (DEPTH_BITS)
    ) u_score (
        .clk              (clk),
        .rst              (state_rst),
        .wb_valid         (wb_valid),
        .wb_warp          (wb_warp),
        .wb_reg           (wb_reg),
        .ready_block      (rst),
        .ready_block_next (running_next),
        .wb_ready         (wb_ready),
        .wb_ready_reg     (wb_ready_reg),
        .head_instr       (head_instr),
        .grant_next       (grant_next),
        .clear            (clear),
        .depth_bus        (depth_bus),
        .branch_wait      (branch_wait),
        .refill_wait      (refill_wait),
        .signature        (signature),
        .applied_valid    (applied_release),
        .applied_warp     (applied_release_warp),
        .applied_reg      (applied_release_reg),
        .miss_error       (release_miss_error),
        .range_error      (release_range_error),
        .idle             (score_idle)
    );

    issue_select #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_select (
        .clk             (clk),
        .rst             (state_rst),
        .head_valid      (head_valid),
        .head_load       (head_load),
        .head_flags      (head_flags),
        .clear           (clear),
        .branch_wait     (branch_wait),
        .refill_wait     (refill_wait),
        .queue_busy      (queue_busy),
        .can_issue       (can_issue),
        .grant_next      (grant_next),
        .grant           (grant),
        .grant_warp      (grant_warp),
        .set_branch_wait (set_branch_wait),
        .set_refill_wait (set_refill_wait)
    );

    issue_stage #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_issue (
        .clk               (clk),
        .rst               (state_rst),
        .grant_valid       (|grant),
        .grant_warp        (grant_warp),
        .grant_instr       (grant_instr),
        .grant_mask        (grant_mask),
        .grant_redirect    (grant_redirect),
        .grant_redirect_pc (grant_redirect_pc),
        .can_issue         (can_issue),
        .iss_valid         (iss_valid),
        .iss_warp          (iss_warp),
        .iss_instr         (iss_instr),
        .iss_mask          (iss_mask),
        .iss_redirect      (iss_redirect),
        .iss_redirect_pc   (iss_redirect_pc),
        .iss_ready         (iss_ready),
        .idle              (issue_idle)
    );

    wire copy_idle = ibuf_idle & stack_idle & score_idle & issue_idle & ~(|grant);
    wire refused_event;

    mbist_engine u_mbist (
        .clk             (clk),
        .rst             (rst),
        .bist_request    (bist_request),
        .idle            (copy_idle),
        .busy_next       (busy_next),
        .running_next    (running_next),
        .clear           (bist_clear),
        .refused_event   (refused_event),
        .bist_select     (bist_select),
        .ibuf_read       (bist_ibuf_read),
        .ibuf_write      (bist_ibuf_write),
        .stack_enable    (bist_stack_enable),
        .stack_write     (bist_stack_write),
        .addr            (bist_addr),
        .data            (bist_data),
        .ibuf_read_data  (ibuf_read_data),
        .stack_read_data (stack_read_data),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_refused    (bist_refused),
        .bist_pass       (bist_pass),
        .bist_fail_sram  (bist_fail_sram),
        .bist_fail_addr  (bist_fail_addr)
    );

    // -------------------------------------------------------------------------
    // Error events, lowest code first
    // -------------------------------------------------------------------------

    wire [11:1] raised;

    assign raised[1]  = ibuf_corrected;
    assign raised[2]  = stack_corrected;
    assign raised[3]  = ibuf_uncorrectable;
    assign raised[4]  = stack_uncorrectable;
    assign raised[5]  = parity_error;
    assign raised[6]  = overflow;
    assign raised[7]  = underflow;
    assign raised[8]  = input_range_error | release_range_error | branch_range_error;
    assign raised[9]  = release_miss_error;
    assign raised[10] = waitless_error;
    assign raised[11] = refused_event;

    wire [12*WARP_BITS-1:WARP_BITS] raised_warp;

    assign raised_warp[1*WARP_BITS +: WARP_BITS]  = ibuf_corrected_warp;
    assign raised_warp[2*WARP_BITS +: WARP_BITS]  = refill_warp;
    assign raised_warp[3*WARP_BITS +: WARP_BITS]  = ibuf_uncorrectable_warp;
    assign raised_warp[4*WARP_BITS +: WARP_BITS]  = refill_warp;
    assign raised_warp[5*WARP_BITS +: WARP_BITS]  = input_warp;
    assign raised_warp[6*WARP_BITS +: WARP_BITS]  = port_warp;
    assign raised_warp[7*WARP_BITS +: WARP_BITS]  = port_warp;
    assign raised_warp[8*WARP_BITS +: WARP_BITS]  = input_range_error   ? input_warp
                                                  : release_range_error ? applied_release_warp
                                                  : branch_range_warp;
    assign raised_warp[9*WARP_BITS +: WARP_BITS]  = applied_release_warp;
    assign raised_warp[10*WARP_BITS +: WARP_BITS] = queue_warp;
    assign raised_warp[11*WARP_BITS +: WARP_BITS] = {WARP_BITS{1'b0}};

    reg [3:0]           first_code;
    reg [WARP_BITS-1:0] first_warp;

    integer c;
    always @(*) begin
        first_code = 4'd0;
        first_warp = {WARP_BITS{1'b0}};
        for (c = 11; c >= 1; c = c - 1) begin
            if (raised[c]) begin
                first_code = c[3:0];
                first_warp = raised_warp[c*WARP_BITS +: WARP_BITS];
            end
        end
    end

    wire [4:0] first_warp_wide;

    generate
        if (WARP_BITS < 5) begin : g_pad
            assign first_warp_wide = {{(5-WARP_BITS){1'b0}}, first_warp};
        end else begin : g_full
            assign first_warp_wide = first_warp;
        end
    endgenerate

    reg protocol;

    always @(posedge clk) begin
        if (rst) begin
            event_valid   <= 1'b0;
            event_code    <= 4'd0;
            event_warp    <= 5'd0;
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
            stack_fault   <= 1'b0;
            protocol      <= 1'b0;
        end else begin
            event_valid   <= |raised;
            event_code    <= first_code;
            event_warp    <= first_warp_wide;
            corrected     <= |raised[2:1];
            uncorrectable <= |raised[5:3];
            stack_fault   <= |raised[7:6];
            protocol      <= |raised[10:8];
        end
    end

    // -------------------------------------------------------------------------
    // Compare vector, register outputs only
    // -------------------------------------------------------------------------

    wire [COMPARE_BITS-1:0] compare_fields;

    assign compare_fields = {iss_valid, iss_warp, iss_instr, iss_mask, iss_redirect, iss_redirect_pc,
                             dec_ready_reg, wb_ready_reg, br_ready_reg,
                             signature,
                             applied_release, applied_release_warp, applied_release_reg,
                             applied_outcome, applied_outcome_warp, applied_outcome_split,
                             uncorrectable, protocol};

    assign compare_vector = compare_fields;

endmodule
