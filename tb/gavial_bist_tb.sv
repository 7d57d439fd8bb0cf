// -----------------------------------------------------------------------------
// gavial_bist_tb.sv    Memory BIST through the ports, for netlists
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gavial_bist_tb;

  localparam int          NUM_WARPS = 20;
  localparam int          W         = $clog2(NUM_WARPS);
  localparam logic [3:0]  NODE      = 4'h9;
  localparam logic [31:0] ID_VALUE  = {16'h4744, 8'd2, 8'(NUM_WARPS)};

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_FAULT_STATUS = 8'h02;
  localparam logic [7:0]  ADDR_INJECT       = 8'h04;
  localparam logic [7:0]  ADDR_BIST_CTRL    = 8'h05;
  localparam logic [7:0]  ADDR_BIST_STATUS  = 8'h06;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                 core_clk      = 0;
  logic                 ring_clk      = 0;
  logic                 core_rst_n    = 0;
  logic                 ring_rst_n    = 0;
  logic                 ring_in_valid = 0;
  logic [45:0]          ring_in_data  = '0;
  wire  [NUM_WARPS-1:0] dec_ready;
  wire                  iss_valid;
  wire  [W-1:0]         iss_warp;
  wire  [55:0]          iss_instr;
  wire  [31:0]          iss_mask;
  wire                  iss_redirect;
  wire  [23:0]          iss_redirect_pc;
  wire                  wb_ready;
  wire                  br_ready;
  wire                  fault_flag;
  wire                  ring_in_ready;
  wire                  ring_out_valid;
  wire  [45:0]          ring_out_data;
  wire  [15:0]          scan_out;

  gavial_dcls dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .dec_valid         (1'b0),
    .dec_warp          ('0),
    .dec_instr         ('0),
    .dec_ready         (dec_ready),
    .iss_valid         (iss_valid),
    .iss_warp          (iss_warp),
    .iss_instr         (iss_instr),
    .iss_mask          (iss_mask),
    .iss_redirect      (iss_redirect),
    .iss_redirect_pc   (iss_redirect_pc),
    .iss_ready         (1'b1),
    .wb_valid          (1'b0),
    .wb_warp           ('0),
    .wb_reg            ('0),
    .wb_ready          (wb_ready),
    .br_valid          (1'b0),
    .br_warp           ('0),
    .br_taken_mask     ('0),
    .br_fallthrough_pc ('0),
    .br_ready          (br_ready),
    .fault_flag        (fault_flag),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (1'b1),
    .ring_id           (NODE),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #0.625 core_clk = ~core_clk;

  // The ring clock starts at an odd offset so that its edges never meet the
  // core clock's.
  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Ring access
  // ===========================================================================

  int          failures = 0;
  logic [45:0] responses [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && ring_out_data[45] === 1'b1) responses.push_back(ring_out_data);

  task automatic check(string what, bit passed, string figure);
    $display("BIST_CHECK %s %s | %s", passed ? "PASS" : "FAIL", what, figure);
    if (!passed) failures++;
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int waited = 0;
    responses.delete();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data  = {1'b0, write, NODE, address, data};
    @(posedge ring_clk);
    while (ring_in_ready !== 1'b1) begin
      if (++waited > 50) begin
        check("ring flit accepted", 0, $sformatf("address %02h not taken in 50 ring cycles", address));
        $finish;
      end
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    waited = 0;
    while (responses.size() == 0) begin
      if (++waited > 50) begin
        check("ring response", 0, $sformatf("no response to address %02h in 50 ring cycles", address));
        $finish;
      end
      @(negedge ring_clk);
    end
    if (responses[0][44:32] !== {write, NODE, address})
      check("ring response", 0, $sformatf("response %012h to address %02h", responses[0], address));
    result = responses[0][31:0];
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1, address, data, ignored);
  endtask

  task automatic expect_register(string what, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_access(0, address, 32'h0, value);
    check(what, value === expected, $sformatf("%08h (expected %08h)", value, expected));
  endtask

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  // A request must lower dec_ready within 16 ring cycles. Done is polled over
  // the ring, and the readies must all be high again at the end.
  task automatic run_bist(string what, logic [31:0] expected);
    logic [31:0] status;
    int          waited = 0;
    int          fall   = -1;
    ring_write(ADDR_BIST_CTRL, 32'h1);
    for (int cycle = 0; cycle < 16 && fall < 0; cycle++) begin
      @(negedge ring_clk);
      if (dec_ready === '0) fall = cycle;
    end
    check({what, ": dec_ready falls"}, fall >= 0,
          fall >= 0 ? $sformatf("in ring cycle %0d of 16 after the write", fall + 1) : "not within 16 ring cycles");
    do begin
      repeat (10) @(negedge ring_clk);
      ring_access(0, ADDR_BIST_STATUS, 32'h0, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 400);
    check({what, ": BIST_STATUS"}, status === expected, $sformatf("%08h (expected %08h) after %0d polls",
                                                                  status, expected, waited));
    repeat (20) @(negedge core_clk);
    check({what, ": readies back"}, dec_ready === '1 && wb_ready === 1'b1 && br_ready === 1'b1,
          $sformatf("dec_ready %05h, wb_ready %b, br_ready %b", dec_ready, wb_ready, br_ready));
    expect_register({what, ": FAULT_STATUS"}, ADDR_FAULT_STATUS, 32'h0);
    check({what, ": fault_flag low"}, fault_flag === 1'b0, $sformatf("%b", fault_flag));
  endtask

  // One injection: [2:0] target, [8:3] bit A, [31] arm. It takes effect in
  // the core within 16 ring cycles, before the request that follows.
  task automatic arm_injection(int target, int bit_a);
    ring_write(ADDR_INJECT, {1'b1, 16'b0, 6'd0, 6'(bit_a), 3'(target)});
    repeat (20) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    repeat (10) @(negedge ring_clk);
    expect_register("ID", ADDR_ID, ID_VALUE);

    // Passing run: done, both copies pass
    run_bist("passing BIST", 32'h0000_001A);

    // Primary instruction SRAMs, first write flipped: SRAM 0, address 0
    arm_injection(0, 9);
    run_bist("injection target 0", 32'h0000_0012);

    // Primary stack SRAM, first write flipped: SRAM 4, address 0
    arm_injection(2, 61);
    run_bist("injection target 2", 32'h0000_0092);

    $display("BIST_BENCH %s %0d failed", failures ? "FAIL" : "PASS", failures);
    $finish;
  end

  initial begin
    #400000;
    $display("BIST_BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
