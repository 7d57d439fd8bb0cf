// -----------------------------------------------------------------------------
// ring_node.v    Register ring node and core handshake crossings
// -----------------------------------------------------------------------------

module ring_node #(
    parameter NUM_WARPS = 20
) (
    // Ring domain
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        ring_in_valid,
    input  wire [45:0] ring_in_data,
    output wire        ring_in_ready,
    output wire        ring_out_valid,
    output wire [45:0] ring_out_data,
    input  wire        ring_out_ready,
    input  wire [3:0]  ring_id,

    // Core domain
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        scan_en,

    // Control to the core
    output wire [3:0]  fault_mask,
    output wire        fault_clear,
    output wire [5:0]  fault_clear_select,
    output wire        bist_request,
    output wire        inject_arm,
    output wire [2:0]  inject_target,
    output wire [5:0]  inject_bit_a,
    output wire [5:0]  inject_bit_b,
    output wire        inject_two,

    // Status from the core
    input  wire        fault_flag,
    input  wire [3:0]  fault_categories,
    input  wire [10:0] error_log,
    input  wire [15:0] error_count,
    input  wire [15:0] primary_corrected_count,
    input  wire [15:0] shadow_corrected_count,
    input  wire        primary_bist_busy,
    input  wire        primary_bist_done,
    input  wire        primary_bist_refused,
    input  wire        primary_bist_pass,
    input  wire [2:0]  primary_bist_fail_sram,
    input  wire [7:0]  primary_bist_fail_addr,
    input  wire        shadow_bist_busy,
    input  wire        shadow_bist_done,
    input  wire        shadow_bist_refused,
    input  wire        shadow_bist_pass,
    input  wire [2:0]  shadow_bist_fail_sram,
    input  wire [7:0]  shadow_bist_fail_addr
);

    localparam [7:0]  ADDR_ID           = 8'h00;
    localparam [7:0]  ADDR_FAULT_MASK   = 8'h01;
    localparam [7:0]  ADDR_FAULT_STATUS = 8'h02;
    localparam [7:0]  ADDR_FAULT_CLEAR  = 8'h03;
    localparam [7:0]  ADDR_INJECT       = 8'h04;
    localparam [7:0]  ADDR_BIST_CTRL    = 8'h05;
    localparam [7:0]  ADDR_BIST_STATUS  = 8'h06;
    localparam [7:0]  ADDR_ERROR_LOG    = 8'h07;
    localparam [7:0]  ADDR_CORRECTED    = 8'h08;

    localparam [7:0]  WARP_COUNT        = NUM_WARPS[7:0];
    localparam [31:0] ID_VALUE          = {16'h4744, 8'd2, WARP_COUNT};

    // Target 7 names no injection target. It is the core's default, so that
    // arming it cancels an armed injection.
    localparam [15:0] INJECT_NONE       = 16'h0007;

    // A clear acts only with this key in data bits 31:16 and the node's own
    // ring_id in bits 11:8, so that a flit with a flipped node or address bit
    // can't withdraw a fault of this or another instance.
    localparam [15:0] CLEAR_KEY         = 16'hC1EA;

    localparam STATUS_BITS = 91;

    // =========================================================================
    // Reset crossings
    // =========================================================================

    wire core_in_reset;
    wire ring_in_reset;

    sync_2ff u_core_reset_to_ring (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (core_reset),
        .q   (core_in_reset)
    );

    sync_2ff u_ring_reset_to_core (
        .clk (core_clk),
        .rst (1'b0),
        .d   (ring_reset),
        .q   (ring_in_reset)
    );

    // =========================================================================
    // Ring domain: flit decode
    // =========================================================================

    wire        in_response = ring_in_data[45];
    wire        in_write    = ring_in_data[44];
    wire [3:0]  in_node     = ring_in_data[43:40];
    wire [7:0]  in_address  = ring_in_data[39:32];
    wire [31:0] in_data     = ring_in_data[31:0];

    wire push      = ring_in_valid & ring_in_ready;
    wire consume   = ~in_response & (in_node == ring_id);
    wire reg_write = push & consume & in_write;

    // =========================================================================
    // Ring domain: registers
    // =========================================================================

    reg  [3:0]  mask_register;
    reg  [15:0] inject_register;
    reg         clear_pending;
    reg  [5:0]  clear_select_pending;
    reg         bist_pending;
    reg         arm_pending;

    wire        control_load;

    wire write_mask   = reg_write & (in_address == ADDR_FAULT_MASK);
    wire write_clear  = reg_write & (in_address == ADDR_FAULT_CLEAR) &
                        (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
    wire write_inject = reg_write & (in_address == ADDR_INJECT);
    wire write_bist   = reg_write & (in_address == ADDR_BIST_CTRL) & in_data[0];
    wire write_arm    = write_inject & in_data[31];

    // A command written while the core is seen in reset, or in the two ring
    // cycles after, is dropped. The synchronizer shows the end of a core
    // reset two or three ring cycles late, and the tail stretches the drop to
    // cover four ring cycles after the reset pin rises.
    reg  [1:0]  reset_tail;
    wire        command_block = core_in_reset | (|reset_tail);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            reset_tail <= 2'b00;
        end else begin
            reset_tail <= {reset_tail[0], core_in_reset};
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            mask_register   <= 4'd0;
            inject_register <= 16'd0;
            clear_pending   <= 1'b0;
            clear_select_pending <= 6'd0;
            bist_pending    <= 1'b0;
            arm_pending     <= 1'b0;
        end else begin
            if (write_mask) begin
                mask_register <= in_data[3:0];
            end
            if (write_inject) begin
                inject_register <= in_data[15:0];
            end
            clear_pending <= ~command_block & (write_clear | (clear_pending & ~control_load));
            clear_select_pending <= {6{~command_block}} &
                                    (({6{write_clear}} & in_data[5:0]) |
                                     ({6{~control_load}} & clear_select_pending));
            bist_pending  <= ~command_block & (write_bist | (bist_pending & ~control_load));
            arm_pending   <= ~command_block & (write_arm | (arm_pending & ~control_load));
        end
    end

    // Status snapshot fields
    reg  [STATUS_BITS-1:0] status_snapshot;

    wire [3:0]  snapshot_categories        = status_snapshot[3:0];
    wire        snapshot_flag              = status_snapshot[4];
    wire [26:0] snapshot_bist;
    wire [10:0] snapshot_log               = status_snapshot[42:32];
    wire [15:0] snapshot_count             = status_snapshot[58:43];
    wire [15:0] snapshot_primary_corrected = status_snapshot[74:59];
    wire [15:0] snapshot_shadow_corrected  = status_snapshot[90:75];

    // Read data
    reg [31:0] read_value;

    always @* begin
        case (in_address)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_FAULT_MASK:   read_value = {28'd0, mask_register};
            ADDR_FAULT_STATUS: read_value = {23'd0, snapshot_flag, 4'd0, snapshot_categories};
            ADDR_INJECT:       read_value = {16'd0, inject_register};
            ADDR_BIST_STATUS:  read_value = {5'd0, snapshot_bist};
            ADDR_ERROR_LOG:    read_value = {snapshot_count, 5'd0, snapshot_log};
            ADDR_CORRECTED:    read_value = {snapshot_shadow_corrected, snapshot_primary_corrected};
            default:           read_value = 32'd0;
        endcase
    end

    // A consumed request leaves as a response with the read or written data
    wire [31:0] out_data = in_write ? in_data : read_value;
    wire [45:0] out_flit = consume ? {1'b1, in_write, in_node, in_address, out_data} : ring_in_data;

    // =========================================================================
    // Ring domain: flit buffer
    // =========================================================================

    reg        head_valid;
    reg        tail_valid;
    reg [45:0] head_flit;
    reg [45:0] tail_flit;
    reg        space;

    wire pop             = head_valid & ring_out_ready;
    wire head_from_tail  = pop & tail_valid;
    wire head_from_input = push & (~head_valid | (pop & ~tail_valid));
    wire tail_from_input = push & head_valid & ~(pop & ~tail_valid);
    wire head_valid_next = head_from_tail | head_from_input | (head_valid & ~pop);
    wire tail_valid_next = tail_from_input | (tail_valid & ~pop);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            head_flit  <= 46'd0;
            tail_flit  <= 46'd0;
            space      <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            space      <= ~(head_valid_next & tail_valid_next);
            if (head_from_tail) begin
                head_flit <= tail_flit;
            end else if (head_from_input) begin
                head_flit <= out_flit;
            end
            if (tail_from_input) begin
                tail_flit <= out_flit;
            end
        end
    end

    assign ring_in_ready  = space & ~ring_reset;
    assign ring_out_valid = head_valid;
    assign ring_out_data  = head_flit;

    // =========================================================================
    // Control word, ring to core
    // =========================================================================

    // The word is sent again as soon as the last one is acknowledged. Each
    // command is a toggle in the word, so the core sees one change per send
    // however many writes were merged into it.
    reg         control_toggle;
    reg  [3:0]  control_mask;
    reg  [15:0] control_inject;
    reg         control_clear;
    reg  [5:0]  control_clear_select;
    reg         control_bist;
    reg         control_arm;
    wire        control_ack_ring;
    reg         control_ack;

    sync_2ff u_control_ack_sync (
        .clk (ring_clk),
        .rst (ring_reset),
        .d   (control_ack),
        .q   (control_ack_ring)
    );

    assign control_load = control_ack_ring == control_toggle;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            control_toggle <= 1'b0;
            control_mask   <= 4'd0;
            control_inject <= 16'd0;
            control_clear  <= 1'b0;
            control_clear_select <= 6'd0;
            control_bist   <= 1'b0;
            control_arm    <= 1'b0;
        end else if (control_load) begin
            control_toggle <= ~control_toggle;
            control_mask   <= mask_register;
            control_inject <= inject_register;
            control_clear  <= control_clear ^ clear_pending;
            control_clear_select <= clear_select_pending;
            control_bist   <= control_bist ^ bist_pending;
            control_arm    <= control_arm ^ arm_pending;
        end
    end

    // Core side. The handshake and the word it has taken are reset by the
    // ring reset alone (on this side by its synchronized copy), so that words
    // keep crossing through a core reset and the core leaves it with the ring
    // registers of the last word. The command pulses are held at 0 in a core
    // reset, and the ring side drops commands written in it, so a command
    // from before or during a core reset is never acted on. After a ring
    // reset the first word only sets the command toggles that the core has
    // seen.
    wire        control_toggle_core;
    reg         control_first;
    reg  [3:0]  mask_core;
    reg  [15:0] inject_core;
    reg         seen_clear;
    reg         seen_bist;
    reg         seen_arm;
    reg         fault_clear_pulse;
    reg  [5:0]  clear_select_pulse;
    reg         bist_request_pulse;
    reg         inject_arm_pulse;
    reg         ring_in_reset_seen;

    sync_2ff u_control_toggle_sync (
        .clk (core_clk),
        .rst (ring_in_reset),
        .d   (control_toggle),
        .q   (control_toggle_core)
    );

    wire control_take  = ~ring_in_reset & (control_toggle_core ^ control_ack);
    wire command_take  = control_take & ~control_first;

    always @(posedge core_clk) begin
        if (ring_in_reset) begin
            control_ack   <= 1'b0;
            control_first <= 1'b1;
            mask_core     <= 4'd0;
            inject_core   <= INJECT_NONE;
            seen_clear    <= 1'b0;
            seen_bist     <= 1'b0;
            seen_arm      <= 1'b0;
        end else if (control_take) begin
            control_ack   <= control_toggle_core;
            control_first <= 1'b0;
            mask_core     <= control_mask;
            inject_core   <= control_inject;
            seen_clear    <= control_clear;
            seen_bist     <= control_bist;
            seen_arm      <= control_arm;
        end
    end

    // Entering ring reset arms target 7, which cancels an armed injection
    // in both copies and the input stage.
    always @(posedge core_clk) begin
        if (core_reset) begin
            fault_clear_pulse  <= 1'b0;
            clear_select_pulse <= 6'd0;
            bist_request_pulse <= 1'b0;
            inject_arm_pulse   <= 1'b0;
            ring_in_reset_seen <= 1'b0;
        end else begin
            fault_clear_pulse  <= command_take & (control_clear ^ seen_clear);
            clear_select_pulse <= {6{command_take & (control_clear ^ seen_clear)}} & control_clear_select;
            bist_request_pulse <= command_take & (control_bist ^ seen_bist);
            inject_arm_pulse   <= (command_take & (control_arm ^ seen_arm)) | (ring_in_reset & ~ring_in_reset_seen);
            ring_in_reset_seen <= ring_in_reset;
        end
    end

    assign fault_mask    = mask_core;
    assign fault_clear   = fault_clear_pulse;
    assign fault_clear_select = clear_select_pulse;
    assign bist_request  = bist_request_pulse;
    assign inject_arm    = inject_arm_pulse;
    assign inject_target = inject_core[2:0];
    assign inject_bit_a  = inject_core[8:3];
    assign inject_bit_b  = inject_core[14:9];
    assign inject_two    = inject_core[15];

    // =========================================================================
    // Status word, core to ring
    // =========================================================================

    // BIST results are shown from an accepted request on, and are dropped
    // while the core sees the ring in reset.
    reg bist_status_valid;

    always @(posedge core_clk) begin
        if (core_reset | ring_in_reset) begin
            bist_status_valid <= 1'b0;
        end else if (bist_request_pulse & ~primary_bist_busy) begin
            bist_status_valid <= 1'b1;
        end
    end

    wire [26:0] bist_status = {
        shadow_bist_fail_addr,
        shadow_bist_fail_sram,
        primary_bist_fail_addr,
        primary_bist_fail_sram,
        shadow_bist_pass,
        primary_bist_pass,
        primary_bist_refused & shadow_bist_refused,
        primary_bist_done & shadow_bist_done,
        primary_bist_busy | shadow_bist_busy
    };

    wire [STATUS_BITS-1:0] status_live = {
        shadow_corrected_count,
        primary_corrected_count,
        error_count,
        error_log,
        bist_status & {27{bist_status_valid}},
        fault_flag,
        fault_categories
    };

    // Core side holds the word until the ring has taken it
    reg                    status_toggle;
    reg  [STATUS_BITS-1:0] status_hold;
    wire                   status_ack_core;
    wire                   status_hold_clk;
    reg                    status_ack;

    sync_2ff u_status_ack_sync (
        .clk (core_clk),
        .rst (core_reset),
        .d   (status_ack),
        .q   (status_ack_core)
    );

    wire status_load = status_ack_core == status_toggle;

    always @(posedge core_clk) begin
        if (core_reset) begin
            status_toggle <= 1'b0;
        end else if (status_load) begin
            status_toggle <= ~status_toggle;
        end
    end

    clock_gate u_status_hold_gate (
        .clk         (core_clk),
        .enable      (status_load | core_reset),
        .test_enable (scan_en),
        .gated_clk   (status_hold_clk)
    );

    always @(posedge status_hold_clk) begin
        if (core_reset) begin
            status_hold <= {STATUS_BITS{1'b0}};
        end else begin
            status_hold <= status_live;
        end
    end

    // Ring side takes the word in the cycle after the toggle is seen to change.
    // Both ends of the handshake are reset by the core reset alone (the ring
    // side by its synchronized copy), so that status words keep crossing
    // through a ring reset and a read in the first cycle after it shows the
    // core's present values.
    wire status_toggle_ring;
    wire status_snapshot_clk;

    sync_2ff u_status_toggle_sync (
        .clk (ring_clk),
        .rst (core_in_reset),
        .d   (status_toggle),
        .q   (status_toggle_ring)
    );

    wire status_take = status_toggle_ring ^ status_ack;

    always @(posedge ring_clk) begin
        if (core_in_reset) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_toggle_ring;
        end
    end

    clock_gate u_status_snapshot_gate (
        .clk         (ring_clk),
        .enable      (status_take | core_in_reset),
        .test_enable (scan_en),
        .gated_clk   (status_snapshot_clk)
    );

    // Status reads return 0 while the core is seen in reset
    always @(posedge status_snapshot_clk) begin
        if (core_in_reset) begin
            status_snapshot <= {STATUS_BITS{1'b0}};
        end else begin
            status_snapshot <= status_hold;
        end
    end

    // BIST_STATUS reads 0 after a ring reset until a word loaded after the
    // core has seen the reset is in the snapshot. The core drops the BIST
    // result within four core cycles of the ring reset, well inside the ring
    // cycle in which the ring sees the reset, so of the words taken from
    // that cycle on only the first can be older: the second is shown.
    reg       ring_reset_seen;
    reg [1:0] bist_hidden_takes;

    always @(posedge ring_clk) begin
        if (core_in_reset) begin
            ring_reset_seen <= 1'b1;
        end else begin
            ring_reset_seen <= ring_reset;
        end
    end

    always @(posedge ring_clk) begin
        if (core_in_reset) begin
            bist_hidden_takes <= 2'd0;
        end else if (ring_reset & ~ring_reset_seen) begin
            bist_hidden_takes <= status_take ? 2'd1 : 2'd2;
        end else if (status_take & (bist_hidden_takes != 2'd0)) begin
            bist_hidden_takes <= bist_hidden_takes - 2'd1;
        end
    end

    assign snapshot_bist = status_snapshot[31:5] & {27{bist_hidden_takes == 2'd0}};

endmodule
