// -----------------------------------------------------------------------------
// gavial_dcls_tb.sv    Self-checking top-level testbench of gavial_dcls
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gavial_dcls_tb;

  import gavial_model_pkg::*;
  import gavial_bench_pkg::*;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                 core_clk          = 0;
  logic                 core_rst_n        = 0;
  logic                 ring_clk          = 0;
  logic                 ring_rst_n        = 0;
  logic                 dec_valid         = 0;
  logic [W-1:0]         dec_warp          = '0;
  logic [55:0]          dec_instr         = '0;
  wire  [NUM_WARPS-1:0] dec_ready;
  wire                  iss_valid;
  wire  [W-1:0]         iss_warp;
  wire  [55:0]          iss_instr;
  wire  [31:0]          iss_mask;
  wire                  iss_redirect;
  wire  [23:0]          iss_redirect_pc;
  logic                 iss_ready         = 0;
  logic                 wb_valid          = 0;
  logic [W-1:0]         wb_warp           = '0;
  logic [5:0]           wb_reg            = '0;
  wire                  wb_ready;
  logic                 br_valid          = 0;
  logic [W-1:0]         br_warp           = '0;
  logic [31:0]          br_taken_mask     = '0;
  logic [23:0]          br_fallthrough_pc = '0;
  wire                  br_ready;
  wire                  fault_flag;
  logic                 ring_in_valid     = 0;
  logic [45:0]          ring_in_data      = '0;
  wire                  ring_in_ready;
  wire                  ring_out_valid;
  wire  [45:0]          ring_out_data;
  logic                 ring_out_ready    = 0;
  logic [3:0]           ring_id           = RING_NODE;
  logic                 test_mode         = 0;
  logic                 scan_en           = 0;
  logic [15:0]          scan_in           = '0;
  wire  [15:0]          scan_out;

  gavial_dcls dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .dec_valid         (dec_valid),
    .dec_warp          (dec_warp),
    .dec_instr         (dec_instr),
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
    .fault_flag        (fault_flag),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (ring_out_ready),
    .ring_id           (ring_id),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  gavial_bench bench;
  real         core_period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd offset so that its edges never meet the
  // core clock's.
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Port sampling and drive
  // ===========================================================================

  function automatic core_view_t core_view();
    core_view_t view;
    view.core_rst_n        = core_rst_n;
    view.dec_valid         = dec_valid;
    view.dec_warp          = dec_warp;
    view.dec_instr         = dec_instr;
    view.dec_ready         = dec_ready;
    view.iss_valid         = iss_valid;
    view.iss_warp          = iss_warp;
    view.iss_instr         = iss_instr;
    view.iss_mask          = iss_mask;
    view.iss_redirect      = iss_redirect;
    view.iss_redirect_pc   = iss_redirect_pc;
    view.iss_ready         = iss_ready;
    view.wb_valid          = wb_valid;
    view.wb_warp           = wb_warp;
    view.wb_reg            = wb_reg;
    view.wb_ready          = wb_ready;
    view.br_valid          = br_valid;
    view.br_warp           = br_warp;
    view.br_taken_mask     = br_taken_mask;
    view.br_fallthrough_pc = br_fallthrough_pc;
    view.br_ready          = br_ready;
    view.fault_flag        = fault_flag;
    view.ring_in_ready     = ring_in_ready;
    return view;
  endfunction

  function automatic ring_view_t ring_view();
    ring_view_t view;
    view.ring_rst_n     = ring_rst_n;
    view.ring_in_valid  = ring_in_valid;
    view.ring_in_data   = ring_in_data;
    view.ring_in_ready  = ring_in_ready;
    view.ring_out_valid = ring_out_valid;
    view.ring_out_data  = ring_out_data;
    view.ring_out_ready = ring_out_ready;
    return view;
  endfunction

  always @(posedge core_clk) begin
    core_drive_t next;
    if (bench != null) begin
      next = bench.core_edge(core_view());
      core_rst_n        <= next.core_rst_n;
      dec_valid         <= next.dec_valid;
      dec_warp          <= next.dec_warp;
      dec_instr         <= next.dec_instr;
      iss_ready         <= next.iss_ready;
      wb_valid          <= next.wb_valid;
      wb_warp           <= next.wb_warp;
      wb_reg            <= next.wb_reg;
      br_valid          <= next.br_valid;
      br_warp           <= next.br_warp;
      br_taken_mask     <= next.br_taken_mask;
      br_fallthrough_pc <= next.br_fallthrough_pc;
      test_mode         <= next.test_mode;
    end
  end

  always @(negedge core_clk) if (bench != null) bench.core_negedge(core_view());

  always @(posedge ring_clk) begin
    ring_drive_t next;
    if (bench != null) begin
      next = bench.ring_edge(ring_view());
      ring_rst_n     <= next.ring_rst_n;
      ring_in_valid  <= next.ring_in_valid;
      ring_in_data   <= next.ring_in_data;
      ring_out_ready <= next.ring_out_ready;
    end
  end

  always @(negedge ring_clk) if (bench != null) bench.ring_negedge(ring_view());

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string       test_name;
    int unsigned seed;
    real         period_ns;
    test_name = "random";
    seed      = 1;
    period_ns = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    bench = new(test_name, seed, period_ns);
    bench.run();
    $finish;
  end

endmodule
