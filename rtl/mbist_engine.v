// -----------------------------------------------------------------------------
// mbist_engine.v    March C- engine for the copy's five SRAMs
// -----------------------------------------------------------------------------

module mbist_engine (
    input  wire            clk,
    input  wire            rst,

    // Request and copy state
    input  wire            bist_request,
    input  wire            idle,
    output wire            busy_next,
    output wire            running_next,
    output reg             clear,
    output reg             refused_event,

    // SRAM ports
    output reg             bist_select,
    output wire            ibuf_read,
    output wire            ibuf_write,
    output wire            stack_enable,
    output wire            stack_write,
    output wire [7:0]      addr,
    output wire            data,
    input  wire [4*64-1:0] ibuf_read_data,
    input  wire [63:0]     stack_read_data,

    // Status
    output wire            bist_busy,
    output reg             bist_done,
    output reg             bist_refused,
    output reg             bist_pass,
    output reg  [2:0]      bist_fail_sram,
    output reg  [7:0]      bist_fail_addr
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] RUN   = 2'd2;
    localparam [1:0] CLEAR = 2'd3;

    // March C- elements, then two cycles for the last compare
    localparam [2:0] UP_W0     = 3'd0;
    localparam [2:0] UP_R0W1   = 3'd1;
    localparam [2:0] UP_R1W0   = 3'd2;
    localparam [2:0] DOWN_R0W1 = 3'd3;
    localparam [2:0] DOWN_R1W0 = 3'd4;
    localparam [2:0] UP_R0     = 3'd5;
    localparam [2:0] DRAIN     = 3'd6;

    // dec_ready falls in the request cycle, one cycle before WAIT, so WAIT
    // gives up after 2,047 cycles to refuse 2,048 cycles after the fall.
    localparam [10:0] PATIENCE = 11'd2046;

    reg  [1:0]  state;
    reg  [10:0] waited;
    reg  [2:0]  element;
    reg  [7:0]  address;
    reg         phase;
    reg  [1:0]  state_next;

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    wire descending = (element == DOWN_R0W1) | (element == DOWN_R1W0);
    wire paired     = (element != UP_W0) & (element != UP_R0) & (element != DRAIN);
    wire last_addr  = descending ? (address == 8'd0) : (address == 8'd255);
    wire step       = ~paired | phase;
    wire finished   = (element == DRAIN) & (address == 8'd1);
    wire timeout    = (waited == PATIENCE);

    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (bist_request) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (idle) begin
                    state_next = RUN;
                end else if (timeout) begin
                    state_next = IDLE;
                end
            end
            RUN: begin
                if (finished) begin
                    state_next = CLEAR;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            waited <= 11'd0;
        end else if (state == WAIT) begin
            waited <= waited + 1'b1;
        end else begin
            waited <= 11'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            element <= UP_W0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (state != RUN) begin
            element <= UP_W0;
            address <= 8'd0;
            phase   <= 1'b0;
        end else if (~step) begin
            phase <= 1'b1;
        end else if (last_addr & (element != DRAIN)) begin
            element <= element + 1'b1;
            address <= (element == UP_R1W0) | (element == DOWN_R0W1) ? 8'd255 : 8'd0;
            phase   <= 1'b0;
        end else begin
            address <= descending ? address - 1'b1 : address + 1'b1;
            phase   <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bist_select <= 1'b0;
            clear       <= 1'b0;
        end else begin
            bist_select <= (state_next == RUN);
            clear       <= (state_next == CLEAR);
        end
    end

    // Current operation
    wire running = (state == RUN);
    wire reading = running & ((paired & ~phase) | (element == UP_R0));
    wire writing = running & ((paired & phase) | (element == UP_W0));

    assign addr         = address;
    assign data         = (element == UP_R0W1) | (element == DOWN_R0W1);
    assign ibuf_read    = reading & (address[7:6] == 2'd0);
    assign ibuf_write   = writing & (address[7:6] == 2'd0);
    assign stack_enable = reading | writing;
    assign stack_write  = writing;

    assign busy_next    = (state_next != IDLE);
    assign running_next = (state_next == RUN) | (state_next == CLEAR);
    assign bist_busy    = (state != IDLE);

    // -------------------------------------------------------------------------
    // Compare, two cycles behind the read
    // -------------------------------------------------------------------------

    reg       check_address;
    reg       check_data;
    reg       expect_address;
    reg       expect_data;
    reg       ibuf_address;
    reg       ibuf_data;
    reg [7:0] where_address;
    reg [7:0] where_data;

    always @(posedge clk) begin
        if (rst) begin
            check_address  <= 1'b0;
            check_data     <= 1'b0;
            expect_address <= 1'b0;
            expect_data    <= 1'b0;
            ibuf_address   <= 1'b0;
            ibuf_data      <= 1'b0;
            where_address  <= 8'd0;
            where_data     <= 8'd0;
        end else begin
            check_address  <= reading;
            check_data     <= check_address;
            expect_address <= (element == UP_R1W0) | (element == DOWN_R1W0);
            expect_data    <= expect_address;
            ibuf_address   <= ibuf_read;
            ibuf_data      <= ibuf_address;
            where_address  <= address;
            where_data     <= where_address;
        end
    end

    wire [4:0] mismatch;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign mismatch[b] = ibuf_data & (ibuf_read_data[b*64 +: 64] != {64{expect_data}});
        end
    endgenerate

    assign mismatch[4] = stack_read_data != {64{expect_data}};

    wire [4:0] failing = mismatch & {5{check_data}};

    reg [2:0] first_sram;

    integer i;
    always @(*) begin
        first_sram = 3'd0;
        for (i = 4; i >= 0; i = i - 1) begin
            if (failing[i]) begin
                first_sram = i[2:0];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    reg failed;

    wire start = (state == IDLE) & bist_request;

    always @(posedge clk) begin
        if (rst | start) begin
            failed         <= 1'b0;
            bist_fail_sram <= 3'd0;
            bist_fail_addr <= 8'd0;
        end else if ((|failing) & ~failed) begin
            failed         <= 1'b1;
            bist_fail_sram <= first_sram;
            bist_fail_addr <= where_data;
        end
    end

    always @(posedge clk) begin
        if (rst | start) begin
            bist_done    <= 1'b0;
            bist_refused <= 1'b0;
            bist_pass    <= 1'b0;
        end else if (state == CLEAR) begin
            bist_done    <= 1'b1;
            bist_pass    <= ~failed;
        end else if ((state == WAIT) & ~idle & timeout) begin
            bist_refused <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            refused_event <= 1'b0;
        end else begin
            refused_event <= (state == WAIT) & ~idle & timeout;
        end
    end

endmodule
