// -----------------------------------------------------------------------------
// div_stack.v    Divergence stacks and branch outcome queue
// -----------------------------------------------------------------------------

module div_stack #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS),
    parameter DEPTH_BITS = $clog2(2 + 256 / NUM_WARPS)
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          scan_en,

    // Branch outcomes
    input  wire                          br_valid,
    input  wire [WARP_BITS-1:0]          br_warp,
    input  wire [31:0]                   br_taken_mask,
    input  wire [23:0]                   br_fallthrough_pc,
    input  wire                          ready_block,
    input  wire                          ready_block_next,
    output wire                          br_ready,
    output wire                          br_ready_reg,

    // Granted instruction
    input  wire [NUM_WARPS-1:0]          set_branch_wait,
    input  wire [NUM_WARPS-1:0]          set_refill_wait,
    input  wire [NUM_WARPS-1:0]          grant,
    input  wire [WARP_BITS-1:0]          grant_warp,
    input  wire [1:0]                    grant_flags,
    input  wire [23:0]                   grant_target,
    output wire [31:0]                   grant_mask,
    output wire                          grant_redirect,
    output wire [23:0]                   grant_redirect_pc,

    // Status
    output wire [NUM_WARPS-1:0]          branch_wait,
    output wire [NUM_WARPS-1:0]          refill_wait,
    output wire                          queue_busy,
    output wire [NUM_WARPS*DEPTH_BITS-1:0] depth_bus,
    output wire                          idle,
    output reg                           applied_valid,
    output reg  [WARP_BITS-1:0]          applied_warp,
    output reg                           applied_split,

    // Errors
    output reg                           range_error,
    output reg  [WARP_BITS-1:0]          range_warp,
    output wire                          waitless_error,
    output wire [WARP_BITS-1:0]          queue_warp,
    output wire                          overflow,
    output wire                          underflow,
    output wire [WARP_BITS-1:0]          port_warp,
    output reg                           ecc_corrected,
    output reg                           ecc_uncorrectable,
    output reg  [WARP_BITS-1:0]          refill_warp,

    // Memory BIST and injection
    input  wire                          bist_select,
    input  wire                          bist_enable,
    input  wire                          bist_write,
    input  wire [7:0]                    bist_addr,
    input  wire                          bist_data,
    output wire [63:0]                   bist_read_data,
    input  wire [63:0]                   inject_flip,
    output wire                          write_fire
);

    localparam LEVELS = 256 / NUM_WARPS;
    localparam LIMIT  = LEVELS + 1;

    localparam [31:0]            WARPS_WORD  = NUM_WARPS;
    localparam [WARP_BITS:0]     WARP_LIMIT  = WARPS_WORD[WARP_BITS:0];
    localparam [31:0]            LIMIT_WORD  = LIMIT;
    localparam [DEPTH_BITS-1:0]  FULL        = LIMIT_WORD[DEPTH_BITS-1:0];
    localparam [DEPTH_BITS-1:0]  ONE         = 1;
    localparam [31:0]            LEVELS_WORD = LEVELS;
    localparam [7:0]             STRIDE      = LEVELS_WORD[7:0];

    // -------------------------------------------------------------------------
    // Outcome queue, two entries, entry 0 at the head
    // -------------------------------------------------------------------------

    reg                  entry0_valid;
    reg [WARP_BITS-1:0]  entry0_warp;
    reg [31:0]           entry0_taken;
    reg [23:0]           entry0_fallthrough;
    reg                  entry1_valid;
    reg [WARP_BITS-1:0]  entry1_warp;
    reg [31:0]           entry1_taken;
    reg [23:0]           entry1_fallthrough;
    reg                  ready;

    wire accept   = br_valid & br_ready;
    wire in_range = ({1'b0, br_warp} < WARP_LIMIT);
    wire enqueue  = accept & in_range;
    wire dispatch;

    wire kept0 = dispatch ? entry1_valid : entry0_valid;
    wire kept1 = ~dispatch & entry1_valid;

    wire shift = dispatch & entry1_valid;
    wire fill0 = ~kept0 & enqueue;
    wire fill1 = kept0 & ~kept1 & enqueue;

    always @(posedge clk) begin
        if (rst) begin
            entry0_valid <= 1'b0;
            entry1_valid <= 1'b0;
        end else begin
            entry0_valid <= kept0 | enqueue;
            entry1_valid <= kept1 | fill1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry0_warp        <= {WARP_BITS{1'b0}};
            entry0_taken       <= 32'd0;
            entry0_fallthrough <= 24'd0;
        end else if (shift) begin
            entry0_warp        <= entry1_warp;
            entry0_taken       <= entry1_taken;
            entry0_fallthrough <= entry1_fallthrough;
        end else if (fill0) begin
            entry0_warp        <= br_warp;
            entry0_taken       <= br_taken_mask;
            entry0_fallthrough <= br_fallthrough_pc;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry1_warp        <= {WARP_BITS{1'b0}};
            entry1_taken       <= 32'd0;
            entry1_fallthrough <= 24'd0;
        end else if (fill1) begin
            entry1_warp        <= br_warp;
            entry1_taken       <= br_taken_mask;
            entry1_fallthrough <= br_fallthrough_pc;
        end
    end

    // Ready counts the entry taken at this edge
    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ~ready_block_next & ~(kept0 & (kept1 | enqueue));
        end
    end

    assign br_ready     = ready & ~ready_block;
    assign br_ready_reg = ready;
    assign queue_busy   = entry0_valid;

    // Out-of-range warp, logged from a register
    always @(posedge clk) begin
        if (rst) begin
            range_error <= 1'b0;
            range_warp  <= {WARP_BITS{1'b0}};
        end else begin
            range_error <= accept & ~in_range;
            range_warp  <= br_warp;
        end
    end

    // -------------------------------------------------------------------------
    // Per-warp state
    // -------------------------------------------------------------------------

    wire [NUM_WARPS*DEPTH_BITS-1:0] depths;
    wire [NUM_WARPS*32-1:0]         masks;
    wire [NUM_WARPS*56-1:0]         tops;
    wire [NUM_WARPS-1:0]            mask_full;
    wire [NUM_WARPS-1:0]            depth_zero;
    wire [NUM_WARPS-1:0]            queue_select;
    wire [NUM_WARPS-1:0]            refill_return;

    genvar w;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_select
            assign queue_select[w] = entry0_valid & (entry0_warp == w);
        end
    endgenerate

    // Selected warps
    reg [DEPTH_BITS-1:0] granted_depth;
    reg [31:0]           granted_mask;
    reg [55:0]           granted_top;
    reg [DEPTH_BITS-1:0] queued_depth;
    reg [31:0]           queued_mask;
    reg [55:0]           queued_top;
    reg                  queued_wait;

    integer i;
    always @(*) begin
        granted_depth = {DEPTH_BITS{1'b0}};
        granted_mask  = 32'd0;
        granted_top   = 56'd0;
        queued_depth  = {DEPTH_BITS{1'b0}};
        queued_mask   = 32'd0;
        queued_top    = 56'd0;
        queued_wait   = 1'b0;
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            if (grant[i]) begin
                granted_depth = granted_depth | depths[i*DEPTH_BITS +: DEPTH_BITS];
                granted_mask  = granted_mask  | masks[i*32 +: 32];
                granted_top   = granted_top   | tops[i*56 +: 56];
            end
            if (queue_select[i]) begin
                queued_depth = queued_depth | depths[i*DEPTH_BITS +: DEPTH_BITS];
                queued_mask  = queued_mask  | masks[i*32 +: 32];
                queued_top   = queued_top   | tops[i*56 +: 56];
                queued_wait  = queued_wait  | branch_wait[i];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Granted push or .pop, which owns the port in the cycle after the grant
    // -------------------------------------------------------------------------

    wire granted_pop    = (|grant) & grant_flags[0];
    wire granted_push   = (|grant) & ~grant_flags[0] & grant_flags[1];
    wire port_stack_op  = granted_pop | granted_push;

    wire granted_full   = (granted_depth == FULL);
    wire granted_empty  = (granted_depth == {DEPTH_BITS{1'b0}});
    wire granted_single = (granted_depth == ONE);

    wire granted_grow   = granted_push & ~granted_full;
    wire granted_shrink = granted_pop & ~granted_empty;
    wire granted_write  = granted_grow & ~granted_empty;
    wire granted_read   = granted_shrink & ~granted_single;

    wire [7:0] granted_level = {{(8-DEPTH_BITS){1'b0}}, granted_depth} - (granted_pop ? 8'd2 : 8'd1);
    wire [7:0] granted_addr  = {{(8-WARP_BITS){1'b0}}, grant_warp} * STRIDE + granted_level;

    assign grant_mask        = granted_mask;
    assign grant_redirect    = granted_shrink;
    assign grant_redirect_pc = granted_shrink ? granted_top[55:32] : 24'd0;

    // -------------------------------------------------------------------------
    // Queue head, applied when the port is free
    // -------------------------------------------------------------------------

    wire [31:0] both_taken = entry0_taken & queued_mask;
    wire        split      = (both_taken != 32'd0) & (both_taken != queued_mask);

    wire queued_full   = (queued_depth == FULL);
    wire queued_empty  = (queued_depth == {DEPTH_BITS{1'b0}});

    assign dispatch = entry0_valid & ~port_stack_op;

    wire resolve      = dispatch & queued_wait;
    wire queued_grow  = resolve & split & ~queued_full;
    wire queued_write = queued_grow & ~queued_empty;

    wire [7:0] queued_level = {{(8-DEPTH_BITS){1'b0}}, queued_depth} - 8'd1;
    wire [7:0] queued_addr  = {{(8-WARP_BITS){1'b0}}, entry0_warp} * STRIDE + queued_level;

    assign waitless_error = dispatch & ~queued_wait;
    assign queue_warp     = entry0_warp;

    always @(posedge clk) begin
        if (rst) begin
            applied_valid <= 1'b0;
            applied_warp  <= {WARP_BITS{1'b0}};
            applied_split <= 1'b0;
        end else begin
            applied_valid <= resolve;
            applied_warp  <= entry0_warp;
            applied_split <= resolve & split;
        end
    end

    // -------------------------------------------------------------------------
    // Stack SRAM port, registered so that the encoder ends at a flop
    // -------------------------------------------------------------------------

    wire        port_enable = port_stack_op ? (granted_write | granted_read) : queued_write;
    wire        port_write  = port_stack_op ? granted_write : queued_write;
    wire [63:0] port_code;

    // The level pushed down is the old top of the port's warp
    secded_encode u_encode (
        .data (port_stack_op ? granted_top : queued_top),
        .code (port_code)
    );

    reg         access_enable;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg  [63:0] access_code;

    always @(posedge clk) begin
        if (rst) begin
            access_enable <= 1'b0;
            access_write  <= 1'b0;
        end else begin
            access_enable <= port_enable;
            access_write  <= port_write;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            access_addr <= 8'd0;
            access_code <= 64'd0;
        end else if (port_enable) begin
            access_addr <= port_stack_op ? granted_addr : queued_addr;
            access_code <= port_code;
        end
    end

    wire        sram_enable       = bist_select ? bist_enable : access_enable;
    wire        sram_write_enable = bist_select ? bist_write  : access_write;
    wire [7:0]  sram_addr         = bist_select ? bist_addr   : access_addr;
    wire [63:0] sram_write_data   = (bist_select ? {64{bist_data}} : access_code) ^ inject_flip;
    wire [63:0] sram_read_data;

    sram_sp_256x64 u_sram (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write_enable),
        .addr         (sram_addr),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    assign write_fire = sram_enable & sram_write_enable;

    // Read data register, loaded every cycle
    reg [63:0] read_data;

    always @(posedge clk) begin
        if (rst) begin
            read_data <= 64'd0;
        end else begin
            read_data <= sram_read_data;
        end
    end

    assign bist_read_data = read_data;

    wire [55:0] refill_level;
    wire        refill_corrected;
    wire        refill_uncorrectable;

    secded_decode u_decode (
        .code          (read_data),
        .data          (refill_level),
        .corrected     (refill_corrected),
        .uncorrectable (refill_uncorrectable)
    );


    // -------------------------------------------------------------------------
    // Errors of the port operation
    // -------------------------------------------------------------------------

    assign overflow  = (granted_push & granted_full) | (resolve & split & queued_full);
    assign underflow = granted_pop & granted_empty;
    assign port_warp = port_stack_op ? grant_warp : entry0_warp;

    // -------------------------------------------------------------------------
    // Per-warp masks, top levels, depths and waits
    // -------------------------------------------------------------------------

    wire [31:0] port_mask = port_stack_op ? granted_top[31:0] : both_taken;
    wire [55:0] port_top  = port_stack_op ? {grant_target, granted_mask}
                                          : {entry0_fallthrough, queued_mask & ~entry0_taken};

    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_warp
            reg [DEPTH_BITS-1:0] depth;
            reg [31:0]           mask;
            reg [55:0]           top;
            reg                  branch;
            reg                  refill;
            reg                  refill_issue;
            reg                  refill_read;
            reg                  refill_back;

            wire grow      = (grant[w] & granted_grow) | (queue_select[w] & queued_grow);
            wire shrink    = grant[w] & granted_shrink;
            wire mask_load = shrink | (queue_select[w] & queued_grow);
            wire top_load  = grow | refill_back;

            always @(posedge clk) begin
                if (rst) begin
                    depth <= {DEPTH_BITS{1'b0}};
                end else if (grow) begin
                    depth <= depth + 1'b1;
                end else if (shrink) begin
                    depth <= depth - 1'b1;
                end
            end

            // Waits
            always @(posedge clk) begin
                if (rst) begin
                    branch <= 1'b0;
                end else if (set_branch_wait[w]) begin
                    branch <= 1'b1;
                end else if (queue_select[w] & resolve) begin
                    branch <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    refill <= 1'b0;
                end else if (set_refill_wait[w]) begin
                    refill <= 1'b1;
                end else if ((grant[w] & granted_pop & ~granted_read) | refill_back) begin
                    refill <= 1'b0;
                end
            end

            // Refill: port register, SRAM read, then read data register
            always @(posedge clk) begin
                if (rst) begin
                    refill_issue <= 1'b0;
                    refill_read  <= 1'b0;
                    refill_back  <= 1'b0;
                end else begin
                    refill_issue <= grant[w] & granted_read;
                    refill_read  <= refill_issue;
                    refill_back  <= refill_read;
                end
            end

            // Active mask, clock gated
            wire mask_clk;

            clock_gate u_mask_gate (
                .clk         (clk),
                .enable      (mask_load | rst),
                .test_enable (scan_en),
                .gated_clk   (mask_clk)
            );

            always @(posedge mask_clk) begin
                if (rst) begin
                    mask <= {32{1'b1}};
                end else begin
                    mask <= port_mask;
                end
            end

            // Top level, clock gated
            wire top_clk;

            clock_gate u_top_gate (
                .clk         (clk),
                .enable      (top_load | rst),
                .test_enable (scan_en),
                .gated_clk   (top_clk)
            );

            always @(posedge top_clk) begin
                if (rst) begin
                    top <= 56'd0;
                end else if (refill_back) begin
                    top <= refill_level;
                end else begin
                    top <= port_top;
                end
            end

            assign depths[w*DEPTH_BITS +: DEPTH_BITS] = depth;
            assign masks[w*32 +: 32]                  = mask;
            assign tops[w*56 +: 56]                   = top;
            assign branch_wait[w]                     = branch;
            assign refill_wait[w]                     = refill;
            assign refill_return[w]                   = refill_back;
            assign mask_full[w]                       = &mask;
            assign depth_zero[w]                      = (depth == {DEPTH_BITS{1'b0}});
        end
    endgenerate

    assign depth_bus = depths;

    // Refill results, registered before they are logged
    reg [WARP_BITS-1:0] returned_warp;

    always @(*) begin
        returned_warp = {WARP_BITS{1'b0}};
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            if (refill_return[i]) begin
                returned_warp = returned_warp | i[WARP_BITS-1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
            refill_warp       <= {WARP_BITS{1'b0}};
        end else begin
            ecc_corrected     <= refill_corrected & (|refill_return);
            ecc_uncorrectable <= refill_uncorrectable & (|refill_return);
            refill_warp       <= returned_warp;
        end
    end

    // -------------------------------------------------------------------------
    // Idle
    // -------------------------------------------------------------------------

    assign idle = ~entry0_valid & ~access_enable & (&mask_full) & (&depth_zero) & ~(|branch_wait) & ~(|refill_wait);

endmodule
