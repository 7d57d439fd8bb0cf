// -----------------------------------------------------------------------------
// gavial_dcls.v    Dual-core-lockstep warp scheduler, top level
// -----------------------------------------------------------------------------

module gavial_dcls #(
    parameter NUM_WARPS = 20
) (
    input  wire                          core_clk,
    input  wire                          core_rst_n,
    input  wire                          ring_clk,
    input  wire                          ring_rst_n,

    // West edge
    input  wire                          dec_valid,
    input  wire [$clog2(NUM_WARPS)-1:0]  dec_warp,
    input  wire [55:0]                   dec_instr,
    output wire [NUM_WARPS-1:0]          dec_ready,

    // East edge
    output wire                          iss_valid,
    output wire [$clog2(NUM_WARPS)-1:0]  iss_warp,
    output wire [55:0]                   iss_instr,
    output wire [31:0]                   iss_mask,
    output wire                          iss_redirect,
    output wire [23:0]                   iss_redirect_pc,
    input  wire                          iss_ready,
    input  wire                          wb_valid,
    input  wire [$clog2(NUM_WARPS)-1:0]  wb_warp,
    input  wire [5:0]                    wb_reg,
    output wire                          wb_ready,
    input  wire                          br_valid,
    input  wire [$clog2(NUM_WARPS)-1:0]  br_warp,
    input  wire [31:0]                   br_taken_mask,
    input  wire [23:0]                   br_fallthrough_pc,
    output wire                          br_ready,
    output wire                          fault_flag,

    // South edge
    input  wire                          ring_in_valid,
    input  wire [45:0]                   ring_in_data,
    output wire                          ring_in_ready,
    output wire                          ring_out_valid,
    output wire [45:0]                   ring_out_data,
    input  wire                          ring_out_ready,
    input  wire [3:0]                    ring_id,
    input  wire                          test_mode,
    input  wire                          scan_en,
    input  wire [15:0]                   scan_in,
    output wire [15:0]                   scan_out
);

    localparam WARP_BITS    = $clog2(NUM_WARPS);
    localparam COMPARE_BITS = (114 + WARP_BITS) + NUM_WARPS + 2 + 32 + (1 + WARP_BITS + 6)
                            + (1 + WARP_BITS + 1) + 2;

    // Scan chains are stitched in layout, so scan_in is left open here.
    assign scan_out = 16'd0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    wire ring_domain_clk;
    wire core_reset;
    wire ring_reset;
    wire reset_delayed;
    wire shadow_reset;

    clock_reset u_clk_rst (
        .core_clk        (core_clk),
        .ring_clk        (ring_clk),
        .core_rst_n      (core_rst_n),
        .ring_rst_n      (ring_rst_n),
        .test_mode       (test_mode),
        .ring_domain_clk (ring_domain_clk),
        .core_reset      (core_reset),
        .ring_reset      (ring_reset)
    );

    // =========================================================================
    // Ring node
    // =========================================================================

    wire [3:0]  fault_mask;
    wire        fault_clear;
    wire [5:0]  fault_clear_select;
    wire        bist_request;
    wire        inject_arm;
    wire [2:0]  inject_target;
    wire [5:0]  inject_bit_a;
    wire [5:0]  inject_bit_b;
    wire        inject_two;

    wire [3:0]  fault_categories;
    wire [10:0] error_log;
    wire [15:0] error_count;
    wire [15:0] primary_corrected_count;
    wire [15:0] shadow_corrected_count;

    wire        primary_bist_busy;
    wire        primary_bist_done;
    wire        primary_bist_refused;
    wire        primary_bist_pass;
    wire [2:0]  primary_bist_fail_sram;
    wire [7:0]  primary_bist_fail_addr;
    wire        shadow_bist_busy;
    wire        shadow_bist_done;
    wire        shadow_bist_refused;
    wire        shadow_bist_pass;
    wire [2:0]  shadow_bist_fail_sram;
    wire [7:0]  shadow_bist_fail_addr;

    ring_node #(
        .NUM_WARPS (NUM_WARPS)
    ) u_ring (
        .ring_clk                (ring_domain_clk),
        .ring_reset              (ring_reset),
        .ring_in_valid           (ring_in_valid),
        .ring_in_data            (ring_in_data),
        .ring_in_ready           (ring_in_ready),
        .ring_out_valid          (ring_out_valid),
        .ring_out_data           (ring_out_data),
        .ring_out_ready          (ring_out_ready),
        .ring_id                 (ring_id),
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .fault_mask              (fault_mask),
        .fault_clear             (fault_clear),
        .fault_clear_select      (fault_clear_select),
        .bist_request            (bist_request),
        .inject_arm              (inject_arm),
        .inject_target           (inject_target),
        .inject_bit_a            (inject_bit_a),
        .inject_bit_b            (inject_bit_b),
        .inject_two              (inject_two),
        .fault_flag              (fault_flag),
        .fault_categories        (fault_categories),
        .error_log               (error_log),
        .error_count             (error_count),
        .primary_corrected_count (primary_corrected_count),
        .shadow_corrected_count  (shadow_corrected_count),
        .primary_bist_busy       (primary_bist_busy),
        .primary_bist_done       (primary_bist_done),
        .primary_bist_refused    (primary_bist_refused),
        .primary_bist_pass       (primary_bist_pass),
        .primary_bist_fail_sram  (primary_bist_fail_sram),
        .primary_bist_fail_addr  (primary_bist_fail_addr),
        .shadow_bist_busy        (shadow_bist_busy),
        .shadow_bist_done        (shadow_bist_done),
        .shadow_bist_refused     (shadow_bist_refused),
        .shadow_bist_pass        (shadow_bist_pass),
        .shadow_bist_fail_sram   (shadow_bist_fail_sram),
        .shadow_bist_fail_addr   (shadow_bist_fail_addr)
    );

    // =========================================================================
    // Delays to the shadow
    // =========================================================================

    wire                  shadow_wb_valid;
    wire [WARP_BITS-1:0]  shadow_wb_warp;
    wire [5:0]            shadow_wb_reg;
    wire                  shadow_br_valid;
    wire [WARP_BITS-1:0]  shadow_br_warp;
    wire [31:0]           shadow_br_taken_mask;
    wire [23:0]           shadow_br_fallthrough_pc;
    wire                  shadow_iss_ready;
    wire                  shadow_bist_request;
    wire                  shadow_inject_arm;
    wire [2:0]            shadow_inject_target;
    wire [5:0]            shadow_inject_bit_a;
    wire [5:0]            shadow_inject_bit_b;
    wire                  shadow_inject_two;

    east_delay #(
        .WARP_BITS (WARP_BITS)
    ) u_east_delay (
        .clk                      (core_clk),
        .core_reset               (core_reset),
        .wb_valid                 (wb_valid),
        .wb_warp                  (wb_warp),
        .wb_reg                   (wb_reg),
        .wb_ready                 (wb_ready),
        .br_valid                 (br_valid),
        .br_warp                  (br_warp),
        .br_taken_mask            (br_taken_mask),
        .br_fallthrough_pc        (br_fallthrough_pc),
        .br_ready                 (br_ready),
        .iss_ready                (iss_ready),
        .bist_request             (bist_request),
        .inject_arm               (inject_arm),
        .inject_target            (inject_target),
        .inject_bit_a             (inject_bit_a),
        .inject_bit_b             (inject_bit_b),
        .inject_two               (inject_two),
        .reset_delayed            (reset_delayed),
        .shadow_reset             (shadow_reset),
        .shadow_wb_valid          (shadow_wb_valid),
        .shadow_wb_warp           (shadow_wb_warp),
        .shadow_wb_reg            (shadow_wb_reg),
        .shadow_br_valid          (shadow_br_valid),
        .shadow_br_warp           (shadow_br_warp),
        .shadow_br_taken_mask     (shadow_br_taken_mask),
        .shadow_br_fallthrough_pc (shadow_br_fallthrough_pc),
        .shadow_iss_ready         (shadow_iss_ready),
        .shadow_bist_request      (shadow_bist_request),
        .shadow_inject_arm        (shadow_inject_arm),
        .shadow_inject_target     (shadow_inject_target),
        .shadow_inject_bit_a      (shadow_inject_bit_a),
        .shadow_inject_bit_b      (shadow_inject_bit_b),
        .shadow_inject_two        (shadow_inject_two)
    );

    // =========================================================================
    // Input stage
    // =========================================================================

    wire                  primary_accept_valid;
    wire [WARP_BITS-1:0]  primary_accept_warp;
    wire                  primary_write_valid;
    wire [WARP_BITS-1:0]  primary_write_warp;
    wire                  primary_write_parity;
    wire [63:0]           primary_write_code;
    wire                  shadow_accept_valid;
    wire [WARP_BITS-1:0]  shadow_accept_warp;
    wire                  shadow_write_valid;
    wire [WARP_BITS-1:0]  shadow_write_warp;
    wire                  shadow_write_parity;
    wire [63:0]           shadow_write_code;

    input_stage #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_input (
        .clk                  (core_clk),
        .core_reset           (core_reset),
        .reset_delayed        (reset_delayed),
        .shadow_reset         (shadow_reset),
        .dec_valid            (dec_valid),
        .dec_warp             (dec_warp),
        .dec_instr            (dec_instr),
        .dec_ready            (dec_ready),
        .inject_arm           (inject_arm),
        .inject_target        (inject_target),
        .inject_bit_a         (inject_bit_a),
        .primary_accept_valid (primary_accept_valid),
        .primary_accept_warp  (primary_accept_warp),
        .primary_write_valid  (primary_write_valid),
        .primary_write_warp   (primary_write_warp),
        .primary_write_parity (primary_write_parity),
        .primary_write_code   (primary_write_code),
        .shadow_accept_valid  (shadow_accept_valid),
        .shadow_accept_warp   (shadow_accept_warp),
        .shadow_write_valid   (shadow_write_valid),
        .shadow_write_warp    (shadow_write_warp),
        .shadow_write_parity  (shadow_write_parity),
        .shadow_write_code    (shadow_write_code)
    );

    // =========================================================================
    // Injection decode
    // =========================================================================

    wire        primary_inject_ibuf  = inject_target == 3'd0;
    wire        primary_inject_stack = inject_target == 3'd2;
    wire [63:0] primary_inject_flip  = (64'd1 << inject_bit_a) | ({64{inject_two}} & (64'd1 << inject_bit_b));

    wire        shadow_inject_ibuf   = shadow_inject_target == 3'd1;
    wire        shadow_inject_stack  = shadow_inject_target == 3'd3;
    wire [63:0] shadow_inject_flip   = (64'd1 << shadow_inject_bit_a) | ({64{shadow_inject_two}} & (64'd1 << shadow_inject_bit_b));

    // =========================================================================
    // Scheduler copies
    // =========================================================================

    wire                     primary_event_valid;
    wire [3:0]               primary_event_code;
    wire [4:0]               primary_event_warp;
    wire                     primary_corrected;
    wire                     primary_uncorrectable;
    wire                     primary_stack_fault;
    wire [COMPARE_BITS-1:0]  primary_vector;

    sched_copy #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_primary (
        .clk               (core_clk),
        .rst               (core_reset),
        .scan_en           (scan_en),
        .accept_valid      (primary_accept_valid),
        .accept_warp       (primary_accept_warp),
        .write_valid       (primary_write_valid),
        .write_warp        (primary_write_warp),
        .write_parity      (primary_write_parity),
        .write_code        (primary_write_code),
        .dec_ready         (dec_ready),
        .iss_valid         (iss_valid),
        .iss_warp          (iss_warp),
        .iss_instr         (iss_instr),
        .iss_mask          (iss_mask),
        .iss_redirect      (iss_redirect),
        .iss_redirect_pc   (iss_redirect_pc),
        .iss_ready         (iss_ready),
        .wb_valid          (wb_valid),
        .wb_warp           (wb_warp),
        .wb_reg            (wb_reg),
        .wb_ready          (wb_ready),
        .br_valid          (br_valid),
        .br_warp           (br_warp),
        .br_taken_mask     (br_taken_mask),
        .br_fallthrough_pc (br_fallthrough_pc),
        .br_ready          (br_ready),
        .bist_request      (bist_request),
        .inject_arm        (inject_arm),
        .inject_ibuf       (primary_inject_ibuf),
        .inject_stack      (primary_inject_stack),
        .inject_flip       (primary_inject_flip),
        .bist_busy         (primary_bist_busy),
        .bist_done         (primary_bist_done),
        .bist_refused      (primary_bist_refused),
        .bist_pass         (primary_bist_pass),
        .bist_fail_sram    (primary_bist_fail_sram),
        .bist_fail_addr    (primary_bist_fail_addr),
        .event_valid       (primary_event_valid),
        .event_code        (primary_event_code),
        .event_warp        (primary_event_warp),
        .corrected         (primary_corrected),
        .uncorrectable     (primary_uncorrectable),
        .stack_fault       (primary_stack_fault),
        .compare_vector    (primary_vector)
    );

    wire                     shadow_event_valid;
    wire [3:0]               shadow_event_code;
    wire [4:0]               shadow_event_warp;
    wire                     shadow_corrected;
    wire                     shadow_uncorrectable;
    wire                     shadow_stack_fault;
    wire [COMPARE_BITS-1:0]  shadow_vector;

    // The shadow's link outputs are inside its compare vector and drive
    // nothing else.
    sched_copy #(
        .NUM_WARPS (NUM_WARPS),
        .WARP_BITS (WARP_BITS)
    ) u_shadow (
        .clk               (core_clk),
        .rst               (shadow_reset),
        .scan_en           (scan_en),
        .accept_valid      (shadow_accept_valid),
        .accept_warp       (shadow_accept_warp),
        .write_valid       (shadow_write_valid),
        .write_warp        (shadow_write_warp),
        .write_parity      (shadow_write_parity),
        .write_code        (shadow_write_code),
        .dec_ready         (),
        .iss_valid         (),
        .iss_warp          (),
        .iss_instr         (),
        .iss_mask          (),
        .iss_redirect      (),
        .iss_redirect_pc   (),
        .iss_ready         (shadow_iss_ready),
        .wb_valid          (shadow_wb_valid),
        .wb_warp           (shadow_wb_warp),
        .wb_reg            (shadow_wb_reg),
        .wb_ready          (),
        .br_valid          (shadow_br_valid),
        .br_warp           (shadow_br_warp),
        .br_taken_mask     (shadow_br_taken_mask),
        .br_fallthrough_pc (shadow_br_fallthrough_pc),
        .br_ready          (),
        .bist_request      (shadow_bist_request),
        .inject_arm        (shadow_inject_arm),
        .inject_ibuf       (shadow_inject_ibuf),
        .inject_stack      (shadow_inject_stack),
        .inject_flip       (shadow_inject_flip),
        .bist_busy         (shadow_bist_busy),
        .bist_done         (shadow_bist_done),
        .bist_refused      (shadow_bist_refused),
        .bist_pass         (shadow_bist_pass),
        .bist_fail_sram    (shadow_bist_fail_sram),
        .bist_fail_addr    (shadow_bist_fail_addr),
        .event_valid       (shadow_event_valid),
        .event_code        (shadow_event_code),
        .event_warp        (shadow_event_warp),
        .corrected         (shadow_corrected),
        .uncorrectable     (shadow_uncorrectable),
        .stack_fault       (shadow_stack_fault),
        .compare_vector    (shadow_vector)
    );

    // =========================================================================
    // Lockstep comparator
    // =========================================================================

    lockstep_compare #(
        .VECTOR_BITS (COMPARE_BITS)
    ) u_compare (
        .clk                     (core_clk),
        .core_reset              (core_reset),
        .reset_delayed           (reset_delayed),
        .shadow_reset            (shadow_reset),
        .primary_vector          (primary_vector),
        .shadow_vector           (shadow_vector),
        .primary_event_valid     (primary_event_valid),
        .primary_event_code      (primary_event_code),
        .primary_event_warp      (primary_event_warp),
        .primary_corrected       (primary_corrected),
        .primary_uncorrectable   (primary_uncorrectable),
        .primary_stack_fault     (primary_stack_fault),
        .shadow_event_valid      (shadow_event_valid),
        .shadow_event_code       (shadow_event_code),
        .shadow_event_warp       (shadow_event_warp),
        .shadow_corrected        (shadow_corrected),
        .shadow_uncorrectable    (shadow_uncorrectable),
        .shadow_stack_fault      (shadow_stack_fault),
        .fault_mask              (fault_mask),
        .fault_clear             (fault_clear),
        .fault_clear_select      (fault_clear_select),
        .fault_flag              (fault_flag),
        .fault_categories        (fault_categories),
        .error_log               (error_log),
        .error_count             (error_count),
        .primary_corrected_count (primary_corrected_count),
        .shadow_corrected_count  (shadow_corrected_count)
    );

endmodule
