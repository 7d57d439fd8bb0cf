// -----------------------------------------------------------------------------
// instr_buffer.v    Per-copy instruction buffer and head registers
// -----------------------------------------------------------------------------

module instr_buffer #(
    parameter NUM_WARPS = 20,
    parameter WARP_BITS = $clog2(NUM_WARPS)
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,

    // West link views
    input  wire                      accept_valid,
    input  wire [WARP_BITS-1:0]      accept_warp,
    input  wire                      write_valid,
    input  wire [WARP_BITS-1:0]      write_warp,
    input  wire                      write_parity,
    input  wire [63:0]               write_code,
    input  wire                      ready_block,
    input  wire                      ready_block_next,
    output wire [NUM_WARPS-1:0]      dec_ready,
    output wire [NUM_WARPS-1:0]      dec_ready_reg,

    // Heads
    output wire [NUM_WARPS-1:0]      head_valid,
    output wire [NUM_WARPS*56-1:0]   head_instr,
    output wire [NUM_WARPS-1:0]      head_load,
    input  wire [NUM_WARPS-1:0]      grant_next,
    input  wire [NUM_WARPS-1:0]      grant,
    output wire [55:0]               grant_instr,
    output wire                      idle,

    // Errors
    output wire                      parity_error,
    output wire                      range_error,
    output wire [WARP_BITS-1:0]      input_warp,
    output reg                       ecc_corrected,
    output reg  [WARP_BITS-1:0]      ecc_corrected_warp,
    output reg                       ecc_uncorrectable,
    output reg  [WARP_BITS-1:0]      ecc_uncorrectable_warp,

    // Memory BIST and injection
    input  wire                      bist_select,
    input  wire                      bist_read,
    input  wire                      bist_write,
    input  wire [5:0]                bist_addr,
    input  wire                      bist_data,
    output wire [4*64-1:0]           bist_read_data,
    input  wire [63:0]               inject_flip,
    output wire                      write_fire
);

    localparam BANK_WARPS   = (NUM_WARPS + 3) / 4;
    localparam DEPTH        = 64 / BANK_WARPS;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam FILL_BITS    = $clog2(DEPTH + 1);

    localparam [31:0]             WARPS_WORD = NUM_WARPS;
    localparam [WARP_BITS:0]      WARP_LIMIT = WARPS_WORD[WARP_BITS:0];
    localparam [31:0]             DEPTH_WORD = DEPTH;
    localparam [31:0]             LAST_WORD  = DEPTH - 1;
    localparam [POINTER_BITS-1:0] LAST       = LAST_WORD[POINTER_BITS-1:0];
    localparam [FILL_BITS-1:0]    FULL       = DEPTH_WORD[FILL_BITS-1:0];
    localparam [FILL_BITS-1:0]    ALMOST     = LAST_WORD[FILL_BITS-1:0];

    // -------------------------------------------------------------------------
    // Input checks
    // -------------------------------------------------------------------------

    assign parity_error = write_parity ^ (^{write_valid, write_warp});
    assign input_warp   = write_warp;

    wire write_in_range = ({1'b0, write_warp} < WARP_LIMIT);
    wire write_ok       = write_valid & ~parity_error & write_in_range;

    assign range_error = write_valid & ~parity_error & ~write_in_range;

    // -------------------------------------------------------------------------
    // Per-warp pointers, fill counts and readies
    // -------------------------------------------------------------------------

    wire [NUM_WARPS-1:0]              write_hit;
    wire [NUM_WARPS-1:0]              read_grant;
    wire [NUM_WARPS-1:0]              request;
    wire [NUM_WARPS-1:0]              fill_busy;
    wire [NUM_WARPS-1:0]              in_flight;
    wire [NUM_WARPS*6-1:0]            write_addr_bus;
    wire [NUM_WARPS*6-1:0]            read_addr_bus;

    genvar w;
    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_warp
            reg [POINTER_BITS-1:0] tail;
            reg [POINTER_BITS-1:0] head_pointer;
            reg [FILL_BITS-1:0]    fill;
            reg                    ready;
            reg                    read_issued;
            reg                    read_returned;
            reg                    valid;

            wire accept_hit = accept_valid & (accept_warp == w) & dec_ready[w];

            assign write_hit[w] = write_ok & (write_warp == w);

            wire [FILL_BITS-1:0] fill_next = fill + {{(FILL_BITS-1){1'b0}}, write_hit[w]}
                                                  - {{(FILL_BITS-1){1'b0}}, read_grant[w]};

            always @(posedge clk) begin
                if (rst) begin
                    tail <= {POINTER_BITS{1'b0}};
                end else if (write_hit[w]) begin
                    tail <= (tail == LAST) ? {POINTER_BITS{1'b0}} : tail + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    head_pointer <= {POINTER_BITS{1'b0}};
                end else if (read_grant[w]) begin
                    head_pointer <= (head_pointer == LAST) ? {POINTER_BITS{1'b0}} : head_pointer + 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    fill  <= {FILL_BITS{1'b0}};
                    ready <= 1'b0;
                end else begin
                    fill  <= fill_next;
                    ready <= ~ready_block_next & (accept_hit ? (fill_next < ALMOST) : (fill_next < FULL));
                end
            end

            // Read in flight: address edge, then read data register
            always @(posedge clk) begin
                if (rst) begin
                    read_issued   <= 1'b0;
                    read_returned <= 1'b0;
                end else begin
                    read_issued   <= read_grant[w];
                    read_returned <= read_issued;
                end
            end

            // Head valid
            always @(posedge clk) begin
                if (rst) begin
                    valid <= 1'b0;
                end else begin
                    valid <= read_returned | (valid & ~grant_next[w]);
                end
            end

            assign dec_ready[w]     = ready & ~ready_block;
            assign dec_ready_reg[w] = ready;
            assign head_valid[w]    = valid;
            assign head_load[w]     = read_returned;
            assign fill_busy[w]     = (fill != {FILL_BITS{1'b0}});
            assign in_flight[w]     = read_issued | read_returned;
            assign request[w]       = fill_busy[w] & ~valid & ~read_issued & ~read_returned;

            // SRAM addresses, warp w / 4 owns entries from BASE of bank w % 4
            localparam [31:0] BASE_WORD = (w / 4) * DEPTH;
            localparam [5:0]  BASE      = BASE_WORD[5:0];

            assign write_addr_bus[w*6 +: 6] = BASE + {{(6-POINTER_BITS){1'b0}}, tail};
            assign read_addr_bus[w*6 +: 6]  = BASE + {{(6-POINTER_BITS){1'b0}}, head_pointer};
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Write address, shared by the four banks
    // -------------------------------------------------------------------------

    reg [5:0] write_addr;

    integer i;
    always @(*) begin
        write_addr = 6'd0;
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            if (write_hit[i]) begin
                write_addr = write_addr | write_addr_bus[i*6 +: 6];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------

    wire [4*56-1:0] bank_data;
    wire [3:0]      bank_corrected;
    wire [3:0]      bank_uncorrectable;
    wire [4*WARP_BITS-1:0] bank_warp;
    wire [3:0]      bank_write;

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            localparam MEMBERS = (NUM_WARPS - b + 3) / 4;

            // Round-robin read arbiter, higher marks the slots after the last grant
            wire [BANK_WARPS-1:0] local_request;
            wire [BANK_WARPS-1:0] local_grant;
            wire [BANK_WARPS-1:0] local_returned;
            wire [BANK_WARPS*WARP_BITS-1:0] slot_warp;
            reg  [BANK_WARPS-1:0] higher;

            for (k = 0; k < BANK_WARPS; k = k + 1) begin : g_slot
                if (k < MEMBERS) begin : g_member
                    localparam [31:0]          NUMBER_WORD = b + 4*k;
                    localparam [WARP_BITS-1:0] NUMBER      = NUMBER_WORD[WARP_BITS-1:0];

                    assign slot_warp[k*WARP_BITS +: WARP_BITS] = local_returned[k] ? NUMBER : {WARP_BITS{1'b0}};
                    assign local_request[k]  = request[b + 4*k];
                    assign local_returned[k] = head_load[b + 4*k];
                    assign read_grant[b + 4*k] = local_grant[k];
                end else begin : g_empty
                    assign slot_warp[k*WARP_BITS +: WARP_BITS] = {WARP_BITS{1'b0}};
                    assign local_request[k]  = 1'b0;
                    assign local_returned[k] = 1'b0;
                end
            end

            wire [BANK_WARPS-1:0] masked_request = local_request & higher;
            wire [BANK_WARPS-1:0] pick_from      = (|masked_request) ? masked_request : local_request;

            assign local_grant = pick_from & ~(pick_from - 1'b1);

            always @(posedge clk) begin
                if (rst) begin
                    higher <= {BANK_WARPS{1'b0}};
                end else if (|local_grant) begin
                    higher <= ~((local_grant << 1) - 1'b1);
                end
            end

            // Read address
            reg [5:0] read_addr;

            integer s;
            always @(*) begin
                read_addr = 6'd0;
                for (s = 0; s < MEMBERS; s = s + 1) begin
                    if (local_grant[s]) begin
                        read_addr = read_addr | read_addr_bus[(b + 4*s)*6 +: 6];
                    end
                end
            end

            // SRAM ports, engine side selected in memory BIST
            wire        sram_read_enable  = bist_select ? bist_read  : (|local_grant);
            wire [5:0]  sram_read_addr    = bist_select ? bist_addr  : read_addr;
            wire        sram_write_enable = bist_select ? bist_write : (write_ok & (write_warp[1:0] == b));
            wire [5:0]  sram_write_addr   = bist_select ? bist_addr  : write_addr;
            wire [63:0] sram_write_data   = (bist_select ? {64{bist_data}} : write_code) ^ inject_flip;
            wire [63:0] sram_read_data;

            sram_2p_64x64 u_sram (
                .clk          (clk),
                .read_enable  (sram_read_enable),
                .read_addr    (sram_read_addr),
                .read_data    (sram_read_data),
                .write_enable (sram_write_enable),
                .write_addr   (sram_write_addr),
                .write_data   (sram_write_data)
            );

            assign bank_write[b] = sram_write_enable;

            // Read data register, loaded every cycle
            reg [63:0] read_data;

            always @(posedge clk) begin
                if (rst) begin
                    read_data <= 64'd0;
                end else begin
                    read_data <= sram_read_data;
                end
            end

            assign bist_read_data[b*64 +: 64] = read_data;

            // Correction
            wire corrected;
            wire uncorrectable;

            secded_decode u_decode (
                .code          (read_data),
                .data          (bank_data[b*56 +: 56]),
                .corrected     (corrected),
                .uncorrectable (uncorrectable)
            );

            assign bank_corrected[b]     = corrected & (|local_returned);
            assign bank_uncorrectable[b] = uncorrectable & (|local_returned);

            // Warp whose entry is in the read data register
            reg [WARP_BITS-1:0] returned_warp;

            integer r;
            always @(*) begin
                returned_warp = {WARP_BITS{1'b0}};
                for (r = 0; r < BANK_WARPS; r = r + 1) begin
                    returned_warp = returned_warp | slot_warp[r*WARP_BITS +: WARP_BITS];
                end
            end

            assign bank_warp[b*WARP_BITS +: WARP_BITS] = returned_warp;
        end
    endgenerate

    assign write_fire = |bank_write;

    // -------------------------------------------------------------------------
    // Head registers, clock gated per warp
    // -------------------------------------------------------------------------

    generate
        for (w = 0; w < NUM_WARPS; w = w + 1) begin : g_head
            wire       head_clk;
            reg [55:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (head_load[w] | rst),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            always @(posedge head_clk) begin
                if (rst) begin
                    data <= 56'd0;
                end else begin
                    data <= bank_data[(w % 4)*56 +: 56];
                end
            end

            assign head_instr[w*56 +: 56] = data;
        end
    endgenerate

    // Granted head, which stays in place until its next refill
    reg [55:0] granted;

    always @(*) begin
        granted = 56'd0;
        for (i = 0; i < NUM_WARPS; i = i + 1) begin
            if (grant[i]) begin
                granted = granted | head_instr[i*56 +: 56];
            end
        end
    end

    assign grant_instr = granted;

    // -------------------------------------------------------------------------
    // Correction results, lowest bank first, registered before they are logged
    // -------------------------------------------------------------------------

    reg [WARP_BITS-1:0] corrected_warp;
    reg [WARP_BITS-1:0] uncorrectable_warp;

    always @(*) begin
        corrected_warp     = {WARP_BITS{1'b0}};
        uncorrectable_warp = {WARP_BITS{1'b0}};
        for (i = 3; i >= 0; i = i - 1) begin
            if (bank_corrected[i]) begin
                corrected_warp = bank_warp[i*WARP_BITS +: WARP_BITS];
            end
            if (bank_uncorrectable[i]) begin
                uncorrectable_warp = bank_warp[i*WARP_BITS +: WARP_BITS];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ecc_corrected          <= 1'b0;
            ecc_corrected_warp     <= {WARP_BITS{1'b0}};
            ecc_uncorrectable      <= 1'b0;
            ecc_uncorrectable_warp <= {WARP_BITS{1'b0}};
        end else begin
            ecc_corrected          <= |bank_corrected;
            ecc_corrected_warp     <= corrected_warp;
            ecc_uncorrectable      <= |bank_uncorrectable;
            ecc_uncorrectable_warp <= uncorrectable_warp;
        end
    end

    // -------------------------------------------------------------------------
    // Idle
    // -------------------------------------------------------------------------

    assign idle = ~write_valid & ~(|fill_busy) & ~(|head_valid) & ~(|in_flight);

endmodule
