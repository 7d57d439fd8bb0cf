// -----------------------------------------------------------------------------
// lockstep_compare.v    Delayed compare, fault categories and error log
// -----------------------------------------------------------------------------

module lockstep_compare #(
    parameter VECTOR_BITS = 187
) (
    input  wire                    clk,
    input  wire                    core_reset,
    input  wire                    reset_delayed,
    input  wire                    shadow_reset,

    // Compare vectors
    input  wire [VECTOR_BITS-1:0]  primary_vector,
    input  wire [VECTOR_BITS-1:0]  shadow_vector,

    // Error events
    input  wire                    primary_event_valid,
    input  wire [3:0]              primary_event_code,
    input  wire [4:0]              primary_event_warp,
    input  wire                    primary_corrected,
    input  wire                    primary_uncorrectable,
    input  wire                    primary_stack_fault,
    input  wire                    shadow_event_valid,
    input  wire [3:0]              shadow_event_code,
    input  wire [4:0]              shadow_event_warp,
    input  wire                    shadow_corrected,
    input  wire                    shadow_uncorrectable,
    input  wire                    shadow_stack_fault,

    // Control
    input  wire [3:0]              fault_mask,
    input  wire                    fault_clear,
    input  wire [5:0]              fault_clear_select,

    // Status
    output wire                    fault_flag,
    output wire [3:0]              fault_categories,
    output wire [10:0]             error_log,
    output wire [15:0]             error_count,
    output wire [15:0]             primary_corrected_count,
    output wire [15:0]             shadow_corrected_count
);

    localparam GROUP_BITS = 8;
    localparam GROUPS     = (VECTOR_BITS + GROUP_BITS - 1) / GROUP_BITS;
    localparam PAD_BITS   = GROUPS * GROUP_BITS - VECTOR_BITS;

    // =========================================================================
    // Primary vector delay
    // =========================================================================

    // Each stage is reset by the copy of the core reset that is in step with
    // its contents, so a vector taken while the primary was in reset reaches
    // the compare as zeros, exactly when the shadow is in reset too.
    reg [VECTOR_BITS-1:0] primary_delay1;
    reg [VECTOR_BITS-1:0] primary_delay2;

    always @(posedge clk) begin
        if (core_reset) begin
            primary_delay1 <= {VECTOR_BITS{1'b0}};
        end else begin
            primary_delay1 <= primary_vector;
        end
    end

    always @(posedge clk) begin
        if (reset_delayed) begin
            primary_delay2 <= {VECTOR_BITS{1'b0}};
        end else begin
            primary_delay2 <= primary_delay1;
        end
    end

    // =========================================================================
    // Compare, first OR level
    // =========================================================================

    // The OR tree over the difference is cut after groups of eight bits, so
    // that the wires from both copies and the whole tree never share a cycle.
    // The groups are held clear while the shadow is in reset.
    wire [GROUPS*GROUP_BITS-1:0] difference;
    reg  [GROUPS-1:0]            group_mismatch;

    assign difference[VECTOR_BITS-1:0] = primary_delay2 ^ shadow_vector;

    generate
        if (PAD_BITS > 0) begin : g_pad
            assign difference[GROUPS*GROUP_BITS-1:VECTOR_BITS] = {PAD_BITS{1'b0}};
        end
    endgenerate

    integer g;

    always @(posedge clk) begin
        if (shadow_reset) begin
            group_mismatch <= {GROUPS{1'b0}};
        end else begin
            for (g = 0; g < GROUPS; g = g + 1) begin
                group_mismatch[g] <= |difference[g*GROUP_BITS +: GROUP_BITS];
            end
        end
    end

    // =========================================================================
    // Categories and flag
    // =========================================================================

    wire [3:0] raise;

    assign raise[0] = |group_mismatch;
    assign raise[1] = primary_uncorrectable;
    assign raise[2] = shadow_uncorrectable;
    assign raise[3] = primary_stack_fault | shadow_stack_fault;

    // An accepted clear lowers the flag only when no unmasked category is
    // left, and a mask write never lowers it.
    wire [3:0] clear_categories = fault_clear_select[3:0];
    wire       clear_log        = fault_clear_select[4];
    wire       clear_corrected  = fault_clear_select[5];

    reg  [3:0] categories;
    reg        flag;

    wire [3:0] categories_next = (categories & ~clear_categories) | raise;

    always @(posedge clk) begin
        if (core_reset) begin
            categories <= 4'd0;
            flag       <= 1'b0;
        end else begin
            categories <= categories_next;
            flag       <= (flag & ~fault_clear) | (|(categories_next & ~fault_mask));
        end
    end

    assign fault_flag       = flag;
    assign fault_categories = categories;

    // =========================================================================
    // Error log
    // =========================================================================

    // The first error since the last clear is kept. When both copies log in
    // one cycle the primary's entry is kept, and both are counted.
    reg        log_valid;
    reg [3:0]  log_code;
    reg        log_copy;
    reg [4:0]  log_warp;
    reg [15:0] log_count;

    wire log_open = ~log_valid | clear_log;

    // Saturating count, one or two a cycle. Both sums are formed beside the
    // saturation tests, so no carry chain feeds a compare.
    wire        log_both      = primary_event_valid & shadow_event_valid;
    wire        log_one       = primary_event_valid ^ shadow_event_valid;
    wire [15:0] count_plus1   = log_count + 16'd1;
    wire [15:0] count_plus2   = log_count + 16'd2;
    wire        count_full    = &log_count;
    wire        count_nearly  = &log_count[15:1];

    always @(posedge clk) begin
        if (core_reset) begin
            log_count <= 16'd0;
        end else if (clear_log) begin
            log_count <= {14'd0, log_both, log_one};
        end else if (log_both) begin
            log_count <= count_nearly ? 16'hffff : count_plus2;
        end else if (log_one & ~count_full) begin
            log_count <= count_plus1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            log_valid <= 1'b0;
            log_code  <= 4'd0;
            log_copy  <= 1'b0;
            log_warp  <= 5'd0;
        end else if (log_open & primary_event_valid) begin
            log_valid <= 1'b1;
            log_code  <= primary_event_code;
            log_copy  <= 1'b0;
            log_warp  <= primary_event_warp;
        end else if (log_open & shadow_event_valid) begin
            log_valid <= 1'b1;
            log_code  <= shadow_event_code;
            log_copy  <= 1'b1;
            log_warp  <= shadow_event_warp;
        end else if (clear_log) begin
            log_valid <= 1'b0;
            log_code  <= 4'd0;
            log_copy  <= 1'b0;
            log_warp  <= 5'd0;
        end
    end

    assign error_log   = {log_warp, log_copy, log_code, log_valid};
    assign error_count = log_count;

    // =========================================================================
    // Corrected-error counters
    // =========================================================================

    reg [15:0] primary_corrected_total;
    reg [15:0] shadow_corrected_total;

    wire [15:0] primary_corrected_plus1 = primary_corrected_total + 16'd1;
    wire [15:0] shadow_corrected_plus1  = shadow_corrected_total + 16'd1;

    always @(posedge clk) begin
        if (core_reset) begin
            primary_corrected_total <= 16'd0;
        end else if (clear_corrected) begin
            primary_corrected_total <= {15'd0, primary_corrected};
        end else if (primary_corrected & ~(&primary_corrected_total)) begin
            primary_corrected_total <= primary_corrected_plus1;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            shadow_corrected_total <= 16'd0;
        end else if (clear_corrected) begin
            shadow_corrected_total <= {15'd0, shadow_corrected};
        end else if (shadow_corrected & ~(&shadow_corrected_total)) begin
            shadow_corrected_total <= shadow_corrected_plus1;
        end
    end

    assign primary_corrected_count = primary_corrected_total;
    assign shadow_corrected_count  = shadow_corrected_total;

endmodule
