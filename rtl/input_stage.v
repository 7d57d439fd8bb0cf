// -----------------------------------------------------------------------------
// input_stage.v    West encoder, input register and shadow delay line
// -----------------------------------------------------------------------------

module input_stage #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS)
) (
    input  wire                   clk,
    input  wire                   core_reset,
    input  wire                   reset_delayed,
    input  wire                   shadow_reset,

    // West pins
    input  wire                   dec_valid,
    input  wire [WARP_BITS-1:0]   dec_warp,
    input  wire [55:0]            dec_instr,
    input  wire [NUM_WARPS-1:0]   dec_ready,

    // Injection, targets 4 and 5
    input  wire                   inject_arm,
    input  wire [2:0]             inject_target,
    input  wire [5:0]             inject_bit_a,

    // Primary views
    output wire                   primary_accept_valid,
    output wire [WARP_BITS-1:0]   primary_accept_warp,
    output wire                   primary_write_valid,
    output wire [WARP_BITS-1:0]   primary_write_warp,
    output wire                   primary_write_parity,
    output wire [63:0]            primary_write_code,

    // Shadow views
    output wire                   shadow_accept_valid,
    output wire [WARP_BITS-1:0]   shadow_accept_warp,
    output wire                   shadow_write_valid,
    output wire [WARP_BITS-1:0]   shadow_write_warp,
    output wire                   shadow_write_parity,
    output wire [63:0]            shadow_write_code
);

    localparam       PADDED_WARPS = 1 << WARP_BITS;
    localparam [5:0] WARP_COUNT   = WARP_BITS[5:0];

    reg                  input_valid;
    reg [WARP_BITS-1:0]  input_warp;
    reg                  input_parity;
    reg [63:0]           input_code;

    // =========================================================================
    // Pin side
    // =========================================================================

    wire [63:0] pin_code;

    secded_encode u_pin_encode (
        .data (dec_instr),
        .code (pin_code)
    );

    // A warp number past NUM_WARPS has no ready of its own. It is taken
    // whenever any warp could take an instruction, which is false in reset and
    // from a BIST request on, and the copies drop and log it.
    wire [PADDED_WARPS-1:0] padded_ready;

    generate
        if (PADDED_WARPS > NUM_WARPS) begin : g_pad
            wire any_ready = |dec_ready;
            assign padded_ready = {{(PADDED_WARPS - NUM_WARPS){any_ready}}, dec_ready};
        end else begin : g_exact
            assign padded_ready = dec_ready;
        end
    endgenerate

    wire accepted = dec_valid & padded_ready[dec_warp];

    // The register holds valid, warp and parity of the accepted transfer only,
    // and zeros otherwise, so its parity is right in every cycle. The code
    // word is loaded in every cycle without an enable, because a late pin
    // cannot drive 64 enables within the west budget.
    wire [WARP_BITS-1:0] accepted_warp = dec_warp & {WARP_BITS{accepted}};
    wire                 pin_parity    = accepted & ~(^dec_warp);

    assign primary_accept_valid = dec_valid;
    assign primary_accept_warp  = dec_warp;

    // =========================================================================
    // Injection state
    // =========================================================================

    reg                  armed_delay_line;
    reg                  armed_input_register;
    reg [5:0]            data_bit;
    reg [WARP_BITS-1:0]  warp_flip;

    wire [5:0] bit_a_mod_data = (inject_bit_a >= 6'd56) ? inject_bit_a - 6'd56 : inject_bit_a;
    wire [5:0] bit_a_mod_warp = inject_bit_a % WARP_COUNT;

    wire delay_line_hit     = armed_delay_line & input_valid;
    wire input_register_hit = armed_input_register & accepted;

    always @(posedge clk) begin
        if (core_reset) begin
            armed_delay_line     <= 1'b0;
            armed_input_register <= 1'b0;
            data_bit             <= 6'd0;
            warp_flip            <= {WARP_BITS{1'b0}};
        end else if (inject_arm) begin
            armed_delay_line     <= inject_target == 3'd4;
            armed_input_register <= inject_target == 3'd5;
            data_bit             <= bit_a_mod_data;
            warp_flip            <= {{(WARP_BITS - 1){1'b0}}, 1'b1} << bit_a_mod_warp;
        end else begin
            armed_delay_line     <= armed_delay_line & ~delay_line_hit;
            armed_input_register <= armed_input_register & ~input_register_hit;
        end
    end

    // Flipping one data bit together with its check bits leaves a valid code
    // word of other data, because the code is linear.
    wire [55:0] data_flip = 56'd1 << data_bit;
    wire [63:0] code_flip;

    secded_encode u_flip_encode (
        .data (data_flip),
        .code (code_flip)
    );

    // =========================================================================
    // Input register
    // =========================================================================

    always @(posedge clk) begin
        if (core_reset) begin
            input_valid  <= 1'b0;
            input_warp   <= {WARP_BITS{1'b0}};
            input_parity <= 1'b0;
            input_code   <= 64'd0;
        end else begin
            input_valid  <= accepted;
            input_warp   <= input_register_hit ? accepted_warp ^ warp_flip : accepted_warp;
            input_parity <= pin_parity;
            input_code   <= pin_code;
        end
    end

    assign primary_write_valid  = input_valid;
    assign primary_write_warp   = input_warp;
    assign primary_write_parity = input_parity;
    assign primary_write_code   = input_code;

    // =========================================================================
    // Shadow delay line
    // =========================================================================

    // Stage 1 is the shadow's accept view and stage 2 its write view. Each
    // stage is reset by the reset that travels beside it to the shadow.
    reg                  stage1_valid;
    reg [WARP_BITS-1:0]  stage1_warp;
    reg                  stage1_parity;
    reg [63:0]           stage1_code;
    reg                  stage2_valid;
    reg [WARP_BITS-1:0]  stage2_warp;
    reg                  stage2_parity;
    reg [63:0]           stage2_code;

    always @(posedge clk) begin
        if (reset_delayed) begin
            stage1_valid  <= 1'b0;
            stage1_warp   <= {WARP_BITS{1'b0}};
            stage1_parity <= 1'b0;
            stage1_code   <= 64'd0;
        end else begin
            stage1_valid  <= input_valid;
            stage1_warp   <= input_warp;
            stage1_parity <= input_parity;
            if (input_valid) begin
                stage1_code <= delay_line_hit ? input_code ^ code_flip : input_code;
            end
        end
    end

    always @(posedge clk) begin
        if (shadow_reset) begin
            stage2_valid  <= 1'b0;
            stage2_warp   <= {WARP_BITS{1'b0}};
            stage2_parity <= 1'b0;
            stage2_code   <= 64'd0;
        end else begin
            stage2_valid  <= stage1_valid;
            stage2_warp   <= stage1_warp;
            stage2_parity <= stage1_parity;
            if (stage1_valid) begin
                stage2_code <= stage1_code;
            end
        end
    end

    assign shadow_accept_valid = stage1_valid;
    assign shadow_accept_warp  = stage1_warp;
    assign shadow_write_valid  = stage2_valid;
    assign shadow_write_warp   = stage2_warp;
    assign shadow_write_parity = stage2_parity;
    assign shadow_write_code   = stage2_code;

endmodule
