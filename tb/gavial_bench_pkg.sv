// -----------------------------------------------------------------------------
// gavial_bench_pkg.sv    Stimulus, port checks and runs of the testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package gavial_bench_pkg;

  import gavial_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          W           = WARP_BITS;
  localparam int          LAST_WARP   = NUM_WARPS - 1;
  localparam int          WARP_SPAN   = 1 << W;
  localparam logic [3:0]  RING_NODE   = 4'h9;
  localparam real         RING_PERIOD = 10.0;
  localparam real         RING_PHASE  = 3.7;
  localparam logic [31:0] ID_VALUE    = {16'h4744, 8'd2, 8'(NUM_WARPS)};

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_FAULT_MASK   = 8'h01;
  localparam logic [7:0] ADDR_FAULT_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FAULT_CLEAR  = 8'h03;
  localparam logic [7:0] ADDR_INJECT       = 8'h04;
  localparam logic [7:0] ADDR_BIST_CTRL    = 8'h05;
  localparam logic [7:0] ADDR_BIST_STATUS  = 8'h06;
  localparam logic [7:0] ADDR_ERROR_LOG    = 8'h07;
  localparam logic [7:0] ADDR_CORRECTED    = 8'h08;

  // Front-end streams
  localparam int STREAM_RANDOM  = 0;
  localparam int STREAM_VIRUS   = 1;
  localparam int STREAM_PLAIN   = 2;
  localparam int STREAM_STACK   = 3;

  localparam int OFFER_NONE     = 0;
  localparam int OFFER_DIRECTED = 1;
  localparam int OFFER_STREAM   = 2;

  // Consumer and outcome behaviour
  localparam int ISS_HIGH       = 0;
  localparam int ISS_LOW        = 1;
  localparam int ISS_RANDOM     = 2;

  localparam int OUTCOME_RANDOM  = 0;
  localparam int OUTCOME_UNIFORM = 1;
  localparam int OUTCOME_SPLIT   = 2;

  // Expected fault flag
  localparam int FAULT_LOW      = 0;
  localparam int FAULT_ANY      = 1;
  localparam int FAULT_HIGH     = 2;

  // Memory BIST as seen at the ports
  localparam int BIST_OFF       = 0;
  localparam int BIST_PENDING   = 1;
  localparam int BIST_DRAIN     = 2;
  localparam int BIST_RUN       = 3;

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct {
    int          warp;
    logic [55:0] instr;
  } west_item_t;

  typedef struct {
    int     warp;
    int     number;
    longint due;
    bit     held;
    bit     stray;
  } release_t;

  typedef struct {
    int          warp;
    logic [31:0] taken;
    logic [23:0] fallthrough;
    longint      due;
    bit          held;
    bit          stray;
  } outcome_t;

  typedef struct {
    logic [45:0] flit;
    int          tag;
  } ring_request_t;

  typedef struct {
    logic [45:0] flit;
    bit          exact;
    int          tag;
    longint      accepted;
  } ring_expect_t;

  // Port values around one edge
  typedef struct packed {
    logic                 core_rst_n;
    logic                 dec_valid;
    logic [W-1:0]         dec_warp;
    logic [55:0]          dec_instr;
    logic [NUM_WARPS-1:0] dec_ready;
    logic                 iss_valid;
    logic [W-1:0]         iss_warp;
    logic [55:0]          iss_instr;
    logic [31:0]          iss_mask;
    logic                 iss_redirect;
    logic [23:0]          iss_redirect_pc;
    logic                 iss_ready;
    logic                 wb_valid;
    logic [W-1:0]         wb_warp;
    logic [5:0]           wb_reg;
    logic                 wb_ready;
    logic                 br_valid;
    logic [W-1:0]         br_warp;
    logic [31:0]          br_taken_mask;
    logic [23:0]          br_fallthrough_pc;
    logic                 br_ready;
    logic                 fault_flag;
    logic                 ring_in_ready;
  } core_view_t;

  typedef struct packed {
    logic                 core_rst_n;
    logic                 dec_valid;
    logic [W-1:0]         dec_warp;
    logic [55:0]          dec_instr;
    logic                 iss_ready;
    logic                 wb_valid;
    logic [W-1:0]         wb_warp;
    logic [5:0]           wb_reg;
    logic                 br_valid;
    logic [W-1:0]         br_warp;
    logic [31:0]          br_taken_mask;
    logic [23:0]          br_fallthrough_pc;
    logic                 test_mode;
  } core_drive_t;

  typedef struct packed {
    logic                 ring_rst_n;
    logic                 ring_in_valid;
    logic [45:0]          ring_in_data;
    logic                 ring_in_ready;
    logic                 ring_out_valid;
    logic [45:0]          ring_out_data;
    logic                 ring_out_ready;
  } ring_view_t;

  typedef struct packed {
    logic                 ring_rst_n;
    logic                 ring_in_valid;
    logic [45:0]          ring_in_data;
    logic                 ring_out_ready;
  } ring_drive_t;

  // ===========================================================================
  // Bench
  // ===========================================================================

  class gavial_bench;

    // Tasks reach every shared member through this handle, because the
    // simulator drops a member store in a task that the same task overwrites
    // later, even when other processes read it in between.
    gavial_bench self;

    // Ports
    core_view_t  v;
    core_view_t  now;
    core_drive_t drive;
    ring_view_t  rv;
    ring_view_t  ring_now;
    ring_drive_t ring_drive;
    event        core_fall;
    event        ring_fall;
    bit          core_reset_pin = 0;
    bit          ring_reset_pin = 0;
    bit          test_mode_pin  = 0;
    bit          checks_paused  = 0;

    gavial_model model;
    string       test_name      = "random";
    int unsigned seed           = 1;
    real         core_period_ns = 1.25;
    bit          failed         = 0;
    longint      watchdog_edges = 200000;
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    // Core clock domain
    longint      edge_count          = 0;
    int          core_low_edges      = 0;
    bit          core_ok             = 0;
    bit          core_sync1          = 0;
    bit          core_sync2          = 0;
    bit          core_ready_reg      = 0;
    bit          core_allowed_sample = 0;
    bit          core_allowed_last   = 0;
    bit          core_reset_seen_now = 0;
    bit          core_reset_last     = 1;
    bit          flag_cleared_sample = 0;
    bit          first_cycle_sample  = 0;
    bit          first_west          = 0;
    bit          first_wb            = 0;
    bit          first_br            = 0;
    int          core_resets_seen    = 0;
    bit          packet_at_reset     = 0;
    real         core_rise_time      = -1.0;
    real         ring_rise_time      = -1.0;
    int          edges_after_ring    = 0;

    // Front end
    west_item_t  west_directed[$];
    bit          stream_on           = 0;
    int          stream_kind         = STREAM_RANDOM;
    int          west_rate           = 100;
    bit          stream_warp[NUM_WARPS];
    bit          stream_shuffle      = 0;
    int          stream_budget       = -1;
    bit          offer_in_reset      = 0;
    int          probe_warp          = -1;
    logic [55:0] next_instr[NUM_WARPS];
    bit          next_valid[NUM_WARPS];
    int          round_robin         = 0;
    bit          wait_branch[NUM_WARPS];
    bit          wait_pop[NUM_WARPS];
    int          offer_kind          = OFFER_NONE;
    int          weight_plain        = 20;
    int          weight_alu          = 40;
    int          weight_branch       = 15;
    int          weight_push         = 12;
    int          weight_pop          = 13;
    int          register_pool       = 64;
    int          stream_count[NUM_WARPS];
    bit          stack_parity        = 0;
    bit          complement_idle     = 0;

    // Counters and logs
    int          accepted[NUM_WARPS];
    int          transferred[NUM_WARPS];
    longint      last_capture_edge[NUM_WARPS];
    longint      last_release_edge[NUM_WARPS];
    longint      east_transfers      = 0;
    longint      last_progress_edge  = 0;
    int          range_transfers     = 0;
    int          capture_log[$];
    int          transfer_log[$];
    longint      transfer_edge_log[$];
    longint      outcome_edges[$];
    bit          east_held           = 0;
    packet_t     held_packet;
    bit          compare_on          = 1;
    bit          trace               = 0;

    // Execution units
    release_t    releases[$];
    outcome_t    outcomes[$];
    int          release_min         = 1;
    int          release_max         = 12;
    int          outcome_min         = 1;
    int          outcome_max         = 12;
    int          wb_rate             = 100;
    int          br_rate             = 100;
    bit          hold_release[NUM_WARPS][64];
    bit          hold_outcome[NUM_WARPS];
    int          outcome_policy      = OUTCOME_RANDOM;
    logic [31:0] taken_override[NUM_WARPS];
    bit          taken_override_on[NUM_WARPS];
    int          wb_offer            = -1;
    int          br_offer            = -1;

    // Consumer
    int          iss_mode            = ISS_HIGH;
    int          iss_rate            = 50;
    bit          iss_level           = 1;

    // Throughput window
    bit          window_on           = 0;
    longint      window_cycles       = 0;
    longint      window_transfers    = 0;
    longint      window_gaps         = 0;

    // Fault flag and memory BIST
    int          fault_mode          = FAULT_ANY;
    longint      fault_rise_edge     = -1;
    int          bist_state          = BIST_OFF;
    real         bist_request_time   = -1.0;
    longint      bist_fall_edge      = -1;
    longint      bist_run_edge       = -1;
    int          bist_ends           = 0;
    int          bist_refusals       = 0;
    longint      bist_refusal_length = -1;

    // Ring clock domain
    longint        ring_edge_count        = 0;
    int            ring_low_edges         = 0;
    bit            ring_ok                = 0;
    bit            ring_sync1             = 0;
    bit            ring_sync2             = 0;
    bit            ring_ready_reg         = 0;
    bit            ring_allowed_sample    = 0;
    bit            ring_allowed_last      = 0;
    bit            ring_cleared_sample    = 0;
    bit            ring_flush_now         = 0;
    bit            ring_first_sample      = 0;
    bit            ring_first_accepted    = 0;
    ring_request_t ring_requests[$];
    ring_expect_t  ring_expected[$];
    logic [31:0]   ring_result[int];
    bit            ring_done[int];
    bit            ring_lost[int];
    int            ring_tag               = 0;
    int            ring_inside            = 0;
    bit            ring_offered           = 0;
    int            ring_out_rate          = 100;
    int            ring_foreign_rate      = 0;
    longint        ring_passed            = 0;
    logic [3:0]    fault_mask_value       = '0;
    logic [15:0]   inject_value           = '0;
    real           command_delays[$];
    longint        ring_core_edge         = 0;
    longint        accepted_ring_edge[int];
    longint        accepted_core_edge[int];

    // Fault registers
    gavial_faults  faults;
    bit            flag_last              = 0;
    longint        clear_window_end       = -1;
    bit            flag_history[1024];
    int            stack_lag              = -1;
    int            round_length           = 0;
    int            command_lag[8];

    // =========================================================================
    // Helpers
    // =========================================================================

    function void fail(string reason);
      if (failed) return;
      failed = 1;
      $display("BENCH FAIL %s (test %s, core edge %0d, %0.3f ns)", reason, test_name, edge_count, $realtime);
      $error("%s", reason);
      $finish;
    endfunction

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [55:0] random56();
      logic [63:0] value = {random32(), random32()};
      return value[55:0];
    endfunction

    function packet_t current_packet();
      packet_t packet;
      packet.warp        = v.iss_warp;
      packet.instr       = v.iss_instr;
      packet.mask        = v.iss_mask;
      packet.redirect    = v.iss_redirect;
      packet.redirect_pc = v.iss_redirect_pc;
      return packet;
    endfunction

    function bit in_range(int warp);
      return warp >= 0 && warp < NUM_WARPS;
    endfunction

    function bit blocked(int warp);
      return in_range(warp) && (wait_branch[warp] || wait_pop[warp]);
    endfunction

    function bit any_held();
      foreach (releases[i]) if (releases[i].held) return 1;
      foreach (outcomes[i]) if (outcomes[i].held) return 1;
      return 0;
    endfunction

    function bit execution_busy();
      foreach (releases[i]) if (!releases[i].held) return 1;
      foreach (outcomes[i]) if (!outcomes[i].held) return 1;
      return 0;
    endfunction

    function int recent_outcomes();
      while (outcome_edges.size() != 0 && outcome_edges[0] < edge_count - 8) void'(outcome_edges.pop_front());
      return outcome_edges.size();
    endfunction

    // =========================================================================
    // Instructions
    // =========================================================================

    function int pool_register();
      return random_range(0, register_pool - 1);
    endfunction

    function logic [55:0] plain_instr();
      logic [55:0] instr = random56();
      instr[31:25] = '0;
      return instr;
    endfunction

    function logic [55:0] alu_instr(bit wr, int dst, bit rd0, int src0, bit rd1, int src1,
                                              bit rd2, int src2);
      return make_instr(24'(random32()), wr, rd0, rd1, rd2, 0, 0, 0, 1'(random32()), dst, src0, src1, src2);
    endfunction

    function logic [55:0] random_alu(bit branch);
      logic [55:0] instr = make_instr(24'(random32()), chance(60), chance(50), chance(40), chance(30), branch,
                                      0, 0, 1'(random32()), pool_register(), pool_register(),
                                      pool_register(), pool_register());
      return instr;
    endfunction

    function logic [55:0] push_instr(logic [23:0] reconvergence);
      return make_push(24'(random32()), reconvergence, 8'(random32()));
    endfunction

    function logic [55:0] pop_instr();
      return make_pop(24'(random32()), 24'(random32()), 8'(random32()));
    endfunction

    function logic [55:0] branch_instr();
      return make_instr(24'(random32()), 0, 0, 0, 0, 1, 0, 0, 1'(random32()), 0, 0, 0, 0);
    endfunction

    function logic [55:0] random_instr(int warp);
      int depth = model.future_depth(warp);
      int total = weight_plain + weight_alu + weight_branch + weight_push + weight_pop;
      int pick  = random_range(0, total - 1);
      int kind;

      if (pick < weight_plain) kind = 0;
      else if (pick < weight_plain + weight_alu) kind = 1;
      else if (pick < weight_plain + weight_alu + weight_branch) kind = 2;
      else if (pick < weight_plain + weight_alu + weight_branch + weight_push) kind = 3;
      else kind = 4;
      if (kind == 4 && depth == 0) kind = weight_push != 0 ? 3 : 0;
      if ((kind == 2 || kind == 3) && depth >= STACK_LEVELS) kind = weight_pop != 0 ? 4 : 1;

      case (kind)
        0:       return plain_instr();
        1:       return random_alu(0);
        2:       return random_alu(1);
        3:       return push_instr(24'(random32()));
        default: return pop_instr();
      endcase
    endfunction

    // Every warp pushes twice, then alternates .pop and push, so every push
    // writes the stack SRAM and every .pop refills from it. Consecutive
    // instructions carry complementary data.
    function logic [55:0] stack_instr(int warp);
      logic [7:0]  noise   = stack_parity ? 8'hAA : 8'h55;
      logic [23:0] pattern = stack_parity ? 24'hAAAAAA : 24'h555555;
      logic [55:0] instr;
      if (stream_count[warp] < 2 || stream_count[warp] % 2 == 1) instr = make_push(pattern, pattern, noise);
      else instr = make_pop(pattern, pattern, noise);
      stream_count[warp]++;
      stack_parity = !stack_parity;
      return instr;
    endfunction

    // Virus order, bank by bank. A bank then serves neighbours in the order,
    // which are in opposite phase, so its read register flips every bit.
    function int virus_warp(int position);
      int bank = 0;
      while (position >= (NUM_WARPS - bank + 3) / 4) begin
        position -= (NUM_WARPS - bank + 3) / 4;
        bank++;
      end
      return bank + 4 * position;
    endfunction

    function int virus_position(int warp);
      int position = warp / 4;
      for (int bank = 0; bank < warp % 4; bank++) position += (NUM_WARPS - bank + 3) / 4;
      return position;
    endfunction

    // Each warp alternates push and .pop, in opposite phase to its neighbours
    // in the order. The phase follows the warp's own count, so it holds while
    // every warp is sent once a round. A push is the exact complement of a
    // .pop.
    function logic [55:0] virus_instr(int warp);
      bit push = (virus_position(warp) + stream_count[warp]) % 2 == 1;
      stream_count[warp]++;
      return push ? make_push('1, '1, '1) : make_pop('0, '0, '0);
    endfunction

    function bit generate_instr(int warp);
      if (warp == probe_warp) begin
        next_instr[warp] = plain_instr();
        next_valid[warp] = 1;
        return 1;
      end
      if (stream_budget == 0) return 0;
      if (stream_budget > 0) stream_budget--;
      case (stream_kind)
        STREAM_VIRUS: next_instr[warp] = virus_instr(warp);
        STREAM_STACK: next_instr[warp] = stack_instr(warp);
        STREAM_PLAIN: next_instr[warp] = plain_instr();
        default:      next_instr[warp] = random_instr(warp);
      endcase
      next_valid[warp] = 1;
      return 1;
    endfunction

    function logic [31:0] choose_taken(int warp, logic [31:0] mask);
      logic [31:0] taken;
      int          policy = outcome_policy;

      if (taken_override_on[warp]) return taken_override[warp];
      if (policy == OUTCOME_RANDOM) policy = chance(50) ? OUTCOME_SPLIT : OUTCOME_UNIFORM;
      if (policy == OUTCOME_SPLIT && $countones(mask) >= 2) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          taken = random32() & mask;
          if (taken != 0 && taken != mask) return taken | (random32() & ~mask);
        end
        return (mask & -mask) | (random32() & ~mask);
      end
      return chance(50) ? (random32() & ~mask) : (mask | random32());
    endfunction

    // =========================================================================
    // Core clock domain
    // =========================================================================

    function void core_reset_track();
      bit sync2_before = core_sync2;

      core_allowed_last   = core_allowed_sample;
      core_allowed_sample = core_sync2 && core_ready_reg;
      first_cycle_sample  = core_ok && core_allowed_sample && !core_allowed_last;
      core_ready_reg      = core_sync2;
      core_sync2          = core_sync1;
      core_sync1          = v.core_rst_n;
      core_reset_seen_now = sync2_before && !core_sync2;
      flag_cleared_sample = core_reset_last;
      core_reset_last     = !sync2_before;
      if (!v.core_rst_n) core_low_edges++;
      if (core_low_edges >= 4) core_ok = 1;
    endfunction

    function void clear_core_state();
      model.reset();
      releases.delete();
      outcomes.delete();
      outcome_edges.delete();
      foreach (wait_branch[w]) begin
        wait_branch[w]  = 0;
        wait_pop[w]     = 0;
        next_valid[w]   = 0;
        accepted[w]     = 0;
        transferred[w]  = 0;
        stream_count[w] = 0;
      end
      east_held          = 0;
      last_progress_edge = edge_count;
    endfunction

    function void bist_check();
      case (bist_state)
        BIST_PENDING: begin
          if (v.dec_ready == '0) begin
            bist_state     = BIST_DRAIN;
            bist_fall_edge = edge_count - 1;
          end else if (bist_request_time >= 0.0
                       && $realtime - bist_request_time > 16.0 * RING_PERIOD + 3.0 * core_period_ns) begin
            fail("BIST request did not lower dec_ready within 16 ring cycles");
          end
        end
        default: ;
      endcase

      case (bist_state)
        BIST_DRAIN: begin
          if (v.dec_ready != '0) begin
            bist_refusal_length = edge_count - 1 - bist_fall_edge;
            if (v.dec_ready != '1 || !v.wb_ready || !v.br_ready)
              fail($sformatf("readies did not all rise at BIST refusal (dec_ready %h)", v.dec_ready));
            if (bist_refusal_length != 2048)
              fail($sformatf("BIST refused %0d cycles after dec_ready fell, specified 2048", bist_refusal_length));
            bist_refusals++;
            bist_state = BIST_OFF;
          end else if (!v.wb_ready) begin
            if (v.br_ready || v.iss_valid) fail("wb_ready fell at BIST entry without br_ready, or with a packet");
            if (!model.idle() || execution_busy() || west_directed.size() != 0)
              fail("memory BIST started while the scheduler was not idle");
            bist_state    = BIST_RUN;
            bist_run_edge = edge_count - 1;
          end
        end
        BIST_RUN: begin
          if (v.dec_ready == '1 && v.wb_ready && v.br_ready) begin
            bist_state    = BIST_OFF;
            bist_ends++;
            if (!model.idle()) fail("model not idle at the end of memory BIST");
            model.reset();
          end else if (v.dec_ready != '0 || v.wb_ready || v.br_ready || v.iss_valid) begin
            fail($sformatf("readies or iss_valid during memory BIST (dec_ready %h wb %b br %b iss %b)",
                           v.dec_ready, v.wb_ready, v.br_ready, v.iss_valid));
          end
        end
        default: ;
      endcase
    endfunction

    // Checks on the values that stood on the ports before this edge
    function void core_check();
      if ($isunknown({v.dec_ready, v.iss_valid, v.wb_ready, v.br_ready, v.fault_flag, v.iss_redirect})
          || (v.iss_valid && $isunknown(current_packet())))
        fail("unknown value on a core output");

      if (!core_allowed_sample) begin
        if (v.dec_ready !== '0 || v.wb_ready !== 1'b0 || v.br_ready !== 1'b0 || v.iss_valid !== 1'b0)
          fail($sformatf("ready high in core reset (dec_ready %h wb_ready %b br_ready %b iss_valid %b)",
                         v.dec_ready, v.wb_ready, v.br_ready, v.iss_valid));
      end else if (bist_state == BIST_OFF) begin
        if (v.wb_ready !== 1'b1) fail("wb_ready low outside reset and BIST");
        if (recent_outcomes() < 2 && v.br_ready !== 1'b1) fail("br_ready low with fewer than two outcomes queued");
        if (compare_on) begin
          foreach (accepted[w]) begin
            if (accepted[w] - transferred[w] < BUFFER_DEPTH && v.dec_ready[w] !== 1'b1)
              fail($sformatf("dec_ready[%0d] low with %0d instructions in the block", w,
                             accepted[w] - transferred[w]));
          end
        end
      end

      if (east_held && core_allowed_sample) begin
        if (v.iss_valid !== 1'b1) fail("iss_valid fell before the transfer");
        else if (current_packet() !== held_packet)
          fail($sformatf("packet changed while iss_ready was low: %s, was %s", describe(current_packet()),
                         describe(held_packet)));
      end
      if (v.iss_redirect !== 1'b1 && v.iss_redirect_pc !== '0)
        fail($sformatf("iss_redirect_pc %06h without redirect", v.iss_redirect_pc));

      // The flag register is cleared at the first edge of a core reset
      if (flag_cleared_sample && v.fault_flag !== 1'b0) fail("fault_flag high after the first edge of a core reset");

      // Only an accepted clear or a core reset lowers the flag
      if (flag_last && v.fault_flag === 1'b0 && core_allowed_sample && core_allowed_last && !flag_cleared_sample
          && edge_count > clear_window_end)
        fail("fault_flag fell without an accepted FAULT_CLEAR or a core reset");
      flag_last = v.fault_flag === 1'b1;

      if (v.fault_flag && fault_rise_edge < 0) fault_rise_edge = edge_count - 1;
      if (fault_mode == FAULT_LOW && v.fault_flag !== 1'b0) fail("fault_flag raised");
      if (fault_mode == FAULT_HIGH && v.fault_flag !== 1'b1) fail("fault_flag fell while sticky");

      if (core_allowed_sample) bist_check();

      if (model.outstanding_total() == 0 || bist_state != BIST_OFF || any_held() || !compare_on
          || iss_mode == ISS_LOW)
        last_progress_edge = edge_count;
      else if (edge_count - last_progress_edge > 4000)
        fail("no packet for 4000 cycles with instructions outstanding");
      if (edge_count > watchdog_edges) fail("watchdog");
    endfunction

    function void execute(packet_t packet);
      release_t release_entry;
      outcome_t outcome_entry;
      int       warp = int'(packet.warp);

      if (writes_register(packet.instr)) begin
        release_entry.warp   = warp;
        release_entry.number = destination(packet.instr);
        release_entry.due    = edge_count + longint'(random_range(release_min, release_max));
        release_entry.held   = hold_release[warp][destination(packet.instr)];
        release_entry.stray  = 0;
        releases.push_back(release_entry);
      end
      if (is_branch(packet.instr)) begin
        outcome_entry.warp        = warp;
        outcome_entry.taken       = choose_taken(warp, packet.mask);
        // The virus pushes all-ones PCs, and a zero fall-through makes every
        // swap of a split level with the top flip all its PC bits.
        outcome_entry.fallthrough = stream_kind == STREAM_VIRUS ? '0 : 24'(random32());
        outcome_entry.due         = edge_count + longint'(random_range(outcome_min, outcome_max));
        outcome_entry.held        = hold_outcome[warp];
        outcome_entry.stray       = 0;
        outcomes.push_back(outcome_entry);
      end
      if (is_pop(packet.instr)) wait_pop[warp] = 0;
    endfunction

    // Transfers at this edge
    function void core_monitor();
      bit      range    = !in_range(int'(v.dec_warp));
      bit      west     = v.dec_valid && (range ? |v.dec_ready : v.dec_ready[v.dec_warp]);
      bit      east     = v.iss_valid && v.iss_ready;
      bit      east_new = v.iss_valid && !east_held;
      bit      wb       = v.wb_valid && v.wb_ready;
      bit      br       = v.br_valid && v.br_ready;
      packet_t packet   = current_packet();
      bit      matched;

      if (first_cycle_sample) begin
        first_west = west;
        first_wb   = wb;
        first_br   = br;
      end

      // West
      if (west) begin
        if (blocked(int'(v.dec_warp)))
          fail($sformatf("front end sent warp %0d past an unresolved branch or .pop", v.dec_warp));
        if (offer_kind == OFFER_DIRECTED) begin
          if (west_directed[0].warp != int'(v.dec_warp) || west_directed[0].instr !== v.dec_instr)
            fail("west transfer differs from the offered instruction");
          void'(west_directed.pop_front());
        end else if (offer_kind == OFFER_STREAM) begin
          next_valid[v.dec_warp] = 0;
        end else begin
          fail("west transfer that the bench did not offer");
        end
        if (trace) $display("%0d west  warp %0d instr %014h", edge_count, v.dec_warp, v.dec_instr);
      end

      // A warp out of range is accepted, dropped and logged
      if (west && range) begin
        range_transfers++;
        if (compare_on) model.log_error(CODE_WARP_RANGE, int'(v.dec_warp));
      end else if (west) begin
        accepted[v.dec_warp]++;
        last_capture_edge[v.dec_warp] = edge_count;
        capture_log.push_back(int'(v.dec_warp));
        if (compare_on) begin
          model.accept_instr(int'(v.dec_warp), v.dec_instr, edge_count);
          if (is_branch(v.dec_instr)) wait_branch[v.dec_warp] = 1;
          if (is_pop(v.dec_instr)) wait_pop[v.dec_warp] = 1;
        end
      end

      // East
      if (east_new && compare_on) begin
        if (!model.check_packet(packet, edge_count - 1)) fail(model.message);
      end
      if (east) begin
        if (trace) $display("%0d east  %s", edge_count, describe(packet));
        transferred[v.iss_warp]++;
        east_transfers++;
        transfer_log.push_back(int'(v.iss_warp));
        transfer_edge_log.push_back(edge_count);
        last_progress_edge = edge_count;
        if (compare_on) execute(packet);
      end
      if (window_on) begin
        window_cycles++;
        if (east) begin
          window_transfers++;
          check_virus_order();
        end else begin
          window_gaps++;
        end
      end
      east_held   = v.iss_valid && !v.iss_ready;
      held_packet = packet;

      // Releases
      if (wb) begin
        if (wb_offer < 0 || releases[wb_offer].warp != int'(v.wb_warp)
            || releases[wb_offer].number != int'(v.wb_reg))
          fail("release transfer that the bench did not offer");
        if (trace) $display("%0d wb    warp %0d r%0d", edge_count, v.wb_warp, v.wb_reg);
        if (!in_range(int'(v.wb_warp))) begin
          range_transfers++;
          if (compare_on) model.log_error(CODE_WARP_RANGE, int'(v.wb_warp));
        end else begin
          if (compare_on) begin
            matched = model.accept_release(int'(v.wb_warp), int'(v.wb_reg), edge_count);
            if (matched == releases[wb_offer].stray)
              fail($sformatf("release of r%0d for warp %0d %s", v.wb_reg, v.wb_warp,
                             matched ? "matched a slot" : "matched no slot"));
          end
          last_release_edge[v.wb_warp] = edge_count;
        end
        releases.delete(wb_offer);
      end

      // Outcomes
      if (br) begin
        if (br_offer < 0 || outcomes[br_offer].warp != int'(v.br_warp))
          fail("outcome transfer that the bench did not offer");
        if (!in_range(int'(v.br_warp))) begin
          range_transfers++;
          if (compare_on) model.log_error(CODE_WARP_RANGE, int'(v.br_warp));
        end else begin
          if (compare_on) begin
            matched = model.accept_outcome(int'(v.br_warp), v.br_taken_mask, v.br_fallthrough_pc);
            if (matched == outcomes[br_offer].stray)
              fail($sformatf("outcome for warp %0d %s", v.br_warp, matched ? "was expected" : "was not expected"));
          end
          if (!outcomes[br_offer].stray) wait_branch[v.br_warp] = 0;
        end
        if (trace) $display("%0d br    warp %0d taken %08h fallthrough %06h", edge_count, v.br_warp,
                            v.br_taken_mask, v.br_fallthrough_pc);
        outcome_edges.push_back(edge_count);
        outcomes.delete(br_offer);
      end
    endfunction

    // Oldest-first selection keeps the order in which the stream is sent, so
    // every round of NUM_WARPS packets takes each warp once, in bank order.
    // Any other order breaks the opposite phase of neighbouring packets.
    function void check_virus_order();
      int count = transfer_log.size();
      int round = int'((window_transfers - 1) / NUM_WARPS) + 1;
      int previous;
      int expected;

      if (count < 2) begin
        fail("virus window opened before the stream issued");
        return;
      end
      previous = transfer_log[count - 2];
      expected = virus_warp((virus_position(previous) + 1) % NUM_WARPS);
      if (transfer_log[count - 1] != expected)
        fail($sformatf("virus order: warp %0d issued after warp %0d in round %0d of the window, bank order gives warp %0d",
                       transfer_log[count - 1], previous, round, expected));
    endfunction

    function int pick_stream_warp();
      int warp;
      int position;
      if (probe_warp >= 0 && chance(30) && !blocked(probe_warp)
          && (next_valid[probe_warp] || generate_instr(probe_warp)))
        return probe_warp;
      if (stream_shuffle) round_robin = random_range(0, NUM_WARPS - 1);
      for (int step = 1; step <= NUM_WARPS; step++) begin
        position = (round_robin + step) % NUM_WARPS;
        warp     = stream_kind == STREAM_VIRUS ? virus_warp(position) : position;
        if (!stream_warp[warp] || blocked(warp)) continue;
        if (!v.dec_ready[warp] && !offer_in_reset) continue;
        if (!next_valid[warp] && !generate_instr(warp)) continue;
        round_robin = position;
        return warp;
      end
      if (probe_warp >= 0 && !blocked(probe_warp) && (next_valid[probe_warp] || generate_instr(probe_warp)))
        return probe_warp;
      return -1;
    endfunction

    // Inputs for the next cycle
    function void core_drive();
      int warp;

      // Idle payloads flip in the virus, because the input stage and the
      // delay lines load them whether valid or not.

      // West
      offer_kind      = OFFER_NONE;
      drive.dec_valid = 0;
      drive.dec_warp  = complement_idle ? ~drive.dec_warp : W'(random32());
      drive.dec_instr = complement_idle ? ~drive.dec_instr : random56();
      if (core_ok && !failed) begin
        if (west_directed.size() != 0) begin
          if (!blocked(west_directed[0].warp)) begin
            offer_kind      = OFFER_DIRECTED;
            drive.dec_valid = 1;
            drive.dec_warp  = W'(west_directed[0].warp);
            drive.dec_instr = west_directed[0].instr;
          end
        end else if (stream_on && chance(west_rate)) begin
          warp = pick_stream_warp();
          if (warp >= 0) begin
            offer_kind      = OFFER_STREAM;
            drive.dec_valid = 1;
            drive.dec_warp  = W'(warp);
            drive.dec_instr = next_instr[warp];
          end
        end
      end

      // Consumer
      case (iss_mode)
        ISS_HIGH: drive.iss_ready = 1;
        ISS_LOW:  drive.iss_ready = 0;
        default: begin
          if (chance(30)) iss_level = chance(iss_rate);
          drive.iss_ready = iss_level;
        end
      endcase

      // Releases
      wb_offer       = -1;
      drive.wb_valid = 0;
      drive.wb_warp  = complement_idle ? ~drive.wb_warp : W'(random32());
      drive.wb_reg   = complement_idle ? ~drive.wb_reg : 6'(random32());
      if (core_ok && chance(wb_rate)) begin
        for (int i = 0; i < releases.size() && wb_offer < 0; i++)
          if (!releases[i].held && releases[i].due <= edge_count + 1) wb_offer = i;
        if (wb_offer >= 0) begin
          drive.wb_valid = 1;
          drive.wb_warp  = W'(releases[wb_offer].warp);
          drive.wb_reg   = 6'(releases[wb_offer].number);
        end
      end

      // Outcomes
      br_offer                = -1;
      drive.br_valid          = 0;
      drive.br_warp           = complement_idle ? ~drive.br_warp : W'(random32());
      drive.br_taken_mask     = complement_idle ? ~drive.br_taken_mask : random32();
      drive.br_fallthrough_pc = complement_idle ? ~drive.br_fallthrough_pc : 24'(random32());
      if (core_ok && chance(br_rate)) begin
        for (int i = 0; i < outcomes.size() && br_offer < 0; i++)
          if (!outcomes[i].held && outcomes[i].due <= edge_count + 1) br_offer = i;
        if (br_offer >= 0) begin
          drive.br_valid          = 1;
          drive.br_warp           = W'(outcomes[br_offer].warp);
          drive.br_taken_mask     = outcomes[br_offer].taken;
          drive.br_fallthrough_pc = outcomes[br_offer].fallthrough;
        end
      end
    endfunction

    // Called at every rising core_clk edge with the values that stood on the
    // ports before it; returns the inputs for the next cycle.
    function core_drive_t core_edge(core_view_t view);
      v = view;
      edge_count++;
      core_reset_track();
      flag_history[(edge_count - 1) % 1024] = v.fault_flag === 1'b1;
      if (ring_rise_time >= 0.0) edges_after_ring++;
      if (core_ok && !failed && !checks_paused) begin
        core_check();
        core_monitor();
      end
      if (core_reset_seen_now) begin
        core_resets_seen++;
        packet_at_reset = v.iss_valid;
        clear_core_state();
        faults.reset();
      end
      core_drive();
      if (core_reset_pin && !drive.core_rst_n) core_rise_time = $realtime;
      drive.core_rst_n = core_reset_pin;
      drive.test_mode  = test_mode_pin;
      return drive;
    endfunction

    function void core_negedge(core_view_t view);
      now = view;
      -> core_fall;
    endfunction

    // =========================================================================
    // Ring clock domain
    // =========================================================================

    function void ring_reset_track();
      bit ready_reg_before = ring_ready_reg;

      ring_allowed_last   = ring_allowed_sample;
      ring_allowed_sample = ring_sync2 && ring_ready_reg;
      ring_cleared_sample = !ring_ready_reg;
      ring_first_sample   = ring_ok && ring_allowed_sample && !ring_allowed_last;
      ring_ready_reg      = ring_sync2;
      ring_sync2          = ring_sync1;
      ring_sync1          = rv.ring_rst_n;
      ring_flush_now      = ready_reg_before && !ring_ready_reg;
      if (!rv.ring_rst_n) ring_low_edges++;
      if (ring_low_edges >= 4) ring_ok = 1;
    endfunction

    function logic [31:0] register_value(logic [7:0] address, output bit known);
      known = 1;
      case (address)
        ADDR_ID:         return ID_VALUE;
        ADDR_FAULT_MASK: return {28'b0, fault_mask_value};
        ADDR_INJECT:     return {16'b0, inject_value};
        ADDR_FAULT_STATUS, ADDR_BIST_STATUS, ADDR_ERROR_LOG, ADDR_CORRECTED: begin
          known = 0;
          return '0;
        end
        default:         return '0;
      endcase
    endfunction

    function void ring_check();
      if ($isunknown({rv.ring_in_ready, rv.ring_out_valid}) || (rv.ring_out_valid && $isunknown(rv.ring_out_data)))
        fail("unknown value on a ring output");
      if (!ring_allowed_sample) begin
        if (rv.ring_in_ready !== 1'b0) fail("ring_in_ready high in ring reset");
        if (ring_cleared_sample && rv.ring_out_valid !== 1'b0)
          fail("ring_out_valid high after the ring reset cleared the node");
      end else if (rv.ring_in_ready !== (ring_inside < 2)) begin
        fail($sformatf("ring_in_ready %b with %0d flits in the node", rv.ring_in_ready, ring_inside));
      end
    endfunction

    function void ring_monitor();
      bit           take_in  = rv.ring_in_valid && rv.ring_in_ready;
      bit           take_out = rv.ring_out_valid && rv.ring_out_ready;
      ring_expect_t entry;
      logic [45:0]  flit;
      bit           known;
      logic [31:0]  value;

      if (ring_first_sample) ring_first_accepted = take_in;

      if (take_out) begin
        if (ring_expected.size() == 0) begin
          fail($sformatf("unexpected flit %012h on ring_out", rv.ring_out_data));
          return;
        end
        entry = ring_expected.pop_front();
        if (ring_edge_count < entry.accepted + 1) fail("flit left the node in the cycle it arrived");
        if (entry.exact ? rv.ring_out_data !== entry.flit : rv.ring_out_data[45:32] !== entry.flit[45:32])
          fail($sformatf("ring_out flit %012h, expected %012h", rv.ring_out_data, entry.flit));
        if (entry.tag >= 0) begin
          ring_result[entry.tag] = rv.ring_out_data[31:0];
          ring_done[entry.tag]   = 1;
        end else begin
          ring_passed++;
        end
        ring_inside--;
      end

      if (take_in) begin
        if (!ring_offered || ring_requests.size() == 0 || ring_requests[0].flit !== rv.ring_in_data)
          fail("ring_in transfer that the bench did not offer");
        flit           = rv.ring_in_data;
        entry.flit     = flit;
        entry.exact    = 1;
        entry.tag      = ring_requests[0].tag;
        entry.accepted = ring_edge_count;
        if (entry.tag >= 0) begin
          accepted_ring_edge[entry.tag] = ring_edge_count;
          accepted_core_edge[entry.tag] = edge_count;
        end
        if (!flit[45] && flit[43:40] == RING_NODE) begin
          entry.flit[45] = 1;
          if (flit[44]) begin
            if (flit[39:32] == ADDR_FAULT_CLEAR && clear_accepted(flit[31:0], RING_NODE)
                || flit[39:32] == ADDR_BIST_CTRL && flit[0] || flit[39:32] == ADDR_INJECT && flit[31])
              command_delays.push_back(core_reset_pin ? $realtime - core_rise_time : -1.0);

            // A written value acts in the core within 16 ring cycles
            if (flit[39:32] == ADDR_FAULT_CLEAR && clear_accepted(flit[31:0], RING_NODE))
              clear_window_end = edge_count + longint'(17.0 * RING_PERIOD / core_period_ns);
            case (flit[39:32])
              ADDR_FAULT_MASK: fault_mask_value = flit[3:0];
              ADDR_INJECT:     inject_value     = flit[15:0];
              ADDR_BIST_CTRL:  if (flit[0] && bist_state == BIST_PENDING && bist_request_time < 0.0)
                                 bist_request_time = $realtime;
              default: ;
            endcase
          end else begin
            value = register_value(flit[39:32], known);
            entry.flit[31:0] = value;
            entry.exact      = known;
          end
        end
        ring_expected.push_back(entry);
        void'(ring_requests.pop_front());
        ring_inside++;
        if (ring_inside > 2) fail("ring node took a third flit");
      end
    endfunction

    function void ring_flush();
      foreach (ring_expected[i]) begin
        if (ring_expected[i].tag >= 0) begin
          ring_lost[ring_expected[i].tag] = 1;
          ring_done[ring_expected[i].tag] = 1;
        end
      end
      ring_expected.delete();
      ring_inside      = 0;
      fault_mask_value = '0;
      inject_value     = '0;
    endfunction

    function void ring_drive_inputs();
      ring_request_t foreign;
      logic [3:0]    node;

      if (ring_ok && ring_foreign_rate > 0 && ring_requests.size() < 3 && chance(ring_foreign_rate)) begin
        node = 4'(random32());
        if (node == RING_NODE) node = node + 1;
        foreign.flit = {1'b0, 1'(random32()), node, 8'(random32()), random32()};
        if (chance(40)) begin
          foreign.flit[45]    = 1;
          foreign.flit[43:40] = chance(50) ? RING_NODE : node;
        end
        foreign.tag = -1;
        ring_requests.push_back(foreign);
      end

      ring_offered             = 0;
      ring_drive.ring_in_valid = 0;
      ring_drive.ring_in_data  = 46'(random56());
      if (ring_requests.size() != 0 && !failed) begin
        ring_offered             = 1;
        ring_drive.ring_in_valid = 1;
        ring_drive.ring_in_data  = ring_requests[0].flit;
      end
      ring_drive.ring_out_ready = chance(ring_out_rate);
    endfunction

    function ring_drive_t ring_edge(ring_view_t view);
      rv = view;
      ring_edge_count++;
      ring_core_edge = edge_count;
      ring_reset_track();
      if (ring_ok && !failed && !checks_paused) begin
        ring_check();
        ring_monitor();
      end
      if (ring_flush_now) ring_flush();
      ring_drive_inputs();
      if (ring_reset_pin && !ring_drive.ring_rst_n) ring_rise_time = $realtime;
      ring_drive.ring_rst_n = ring_reset_pin;
      return ring_drive;
    endfunction

    function void ring_negedge(ring_view_t view);
      ring_now = view;
      -> ring_fall;
    endfunction

    // =========================================================================
    // Waiting
    // =========================================================================

    task core_wait(int cycles);
      repeat (cycles) @(core_fall);
    endtask

    task ring_wait(int cycles);
      repeat (cycles) @(ring_fall);
    endtask

    task wait_directed(int limit = 4000);
      int count = 0;
      while (west_directed.size() != 0) begin
        @(core_fall);
        if (++count > limit) fail("directed instructions not accepted");
      end
    endtask

    task wait_drained(int limit = 20000);
      int count = 0;
      while (west_directed.size() != 0 || model.outstanding_total() != 0 || self.now.iss_valid
             || execution_busy()) begin
        @(core_fall);
        if (++count > limit) fail($sformatf("not drained: %0d directed, %0d outstanding, iss_valid %b",
                                            west_directed.size(), model.outstanding_total(), self.now.iss_valid));
      end
      core_wait(4);
    endtask

    task wait_fault(int limit);
      int count = 0;
      while (!self.now.fault_flag) begin
        @(core_fall);
        if (++count > limit) fail("fault_flag did not rise");
      end
      core_wait(1);
    endtask

    task send(int warp, logic [55:0] instr);
      west_item_t item;
      item.warp  = warp;
      item.instr = instr;
      west_directed.push_back(item);
    endtask

    // Sends one instruction and waits for its packet to leave the east edge
    task send_wait(int warp, logic [55:0] instr);
      int     previous = transferred[warp];
      int     count  = 0;
      send(warp, instr);
      wait_directed();
      while (model.outstanding(warp) != 0 || transferred[warp] == previous
             || (self.now.iss_valid && self.now.iss_warp == W'(warp))) begin
        @(core_fall);
        if (++count > 4000) fail($sformatf("instruction for warp %0d did not issue", warp));
      end
    endtask

    task stop_stream();
      self.stream_on                        = 0;
      foreach (next_valid[w]) next_valid[w] = 0;
    endtask

    task start_stream(int kind, int rate);
      foreach (stream_warp[w]) stream_warp[w] = 1;
      self.stream_kind                        = kind;
      self.west_rate                          = rate;
      self.stream_budget                      = -1;
      self.stream_on                          = 1;
    endtask

    function void free_release(int warp, int number, longint due);
      hold_release[warp][number] = 0;
      foreach (releases[i]) begin
        if (releases[i].warp == warp && releases[i].number == number && releases[i].held) begin
          releases[i].held = 0;
          releases[i].due  = due;
        end
      end
    endfunction

    function void free_outcome(int warp, longint due);
      hold_outcome[warp] = 0;
      foreach (outcomes[i]) begin
        if (outcomes[i].warp == warp && outcomes[i].held) begin
          outcomes[i].held = 0;
          outcomes[i].due  = due;
        end
      end
    endfunction

    function void stray_release(int warp, int number);
      release_t entry;
      entry.warp   = warp;
      entry.number = number;
      entry.due    = 0;
      entry.held   = 0;
      entry.stray  = 1;
      releases.push_back(entry);
    endfunction

    function void stray_outcome(int warp);
      outcome_t entry;
      entry.warp        = warp;
      entry.taken       = random32();
      entry.fallthrough = 24'(random32());
      entry.due         = 0;
      entry.held        = 0;
      entry.stray       = 1;
      outcomes.push_back(entry);
    endfunction

    function bit outcome_pending(int warp);
      foreach (outcomes[i]) if (outcomes[i].warp == warp) return 1;
      return 0;
    endfunction

    // =========================================================================
    // Register ring
    // =========================================================================

    // Queues a request and returns its tag without waiting for the response
    function int ring_post(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] node = RING_NODE);
      ring_request_t request;
      int            tag = self.ring_tag++;

      request.flit   = {1'b0, write, node, address, data};
      request.tag    = tag;
      ring_done[tag] = 0;
      ring_lost[tag] = 0;
      ring_requests.push_back(request);
      return tag;
    endfunction

    task ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result,
                               input logic [3:0] node = RING_NODE);
      ring_collect(ring_post(write, address, data, node), address, result);
    endtask

    task ring_collect(int tag, logic [7:0] address, output logic [31:0] result);
      int count = 0;

      while (!ring_done[tag]) begin
        @(ring_fall);
        if (++count > 400) fail($sformatf("no ring response to address %02h", address));
      end
      if (ring_lost[tag]) fail($sformatf("ring response to address %02h lost", address));
      result = ring_result[tag];
      ring_result.delete(tag);
      ring_done.delete(tag);
      ring_lost.delete(tag);
    endtask

    task ring_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] result;
      ring_access(1, address, data, result);
    endtask

    task ring_read(logic [7:0] address, output logic [31:0] value);
      ring_access(0, address, '0, value);
    endtask

    task expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] care, string what);
      logic [31:0] value;
      ring_read(address, value);
      if ((value & care) !== (expected & care))
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", what, value, expected, care));
    endtask

    // Status registers show the core as it was up to 16 ring cycles earlier
    task settle_status();
      ring_wait(20);
    endtask

    task expect_log(int code, int copy, int warp, int min_count, int max_count);
      logic [31:0] value;
      int          count;
      ring_read(ADDR_ERROR_LOG, value);
      count = int'(value[31:16]);
      if (!value[0] || int'(value[4:1]) != code || int'(value[5]) != copy || value[15:11] != 0
          || (warp >= 0 && int'(value[10:6]) != warp) || count < min_count || count > max_count)
        fail($sformatf("ERROR_LOG %08h, expected code %0d copy %0d warp %0d count %0d to %0d", value, code,
                       copy, warp, min_count, max_count));
    endtask

    // The log against the model's own list. Both copies see every error that
    // the model predicts, so each one counts twice.
    task expect_model_log();
      int count = model.errors.size();
      if (count == 0) expect_register(ADDR_ERROR_LOG, '0, '1, "ERROR_LOG");
      else expect_log(model.errors[0].code, 0, model.errors[0].warp, 2 * count, 2 * count);
    endtask

    // Stack category as the model predicts it, with the flag unless masked
    task expect_model_status(bit masked);
      logic [31:0] expected = model.stack_fault ? (masked ? 32'h008 : 32'h108) : 32'h0;
      expect_register(ADDR_FAULT_STATUS, expected, '1, "FAULT_STATUS");
    endtask

    task expect_clean_status();
      if (model.errors.size() != 0) fail("run expected a clean log after the model logged an error");
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS");
      expect_register(ADDR_ERROR_LOG, '0, '1, "ERROR_LOG");
      expect_register(ADDR_CORRECTED, '0, '1, "CORRECTED");
    endtask

    task fault_clear();
      self.fault_mode = FAULT_ANY;
      model.errors.delete();
      model.stack_fault = 0;
      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
      settle_status();
      faults.step('0, 1, 6'h3F);
      self.fault_mode      = FAULT_LOW;
      self.fault_rise_edge = -1;
    endtask

    function logic [31:0] inject_word(int target, int bit_a, int bit_b, bit two, bit arm);
      return {arm, 15'b0, two, 6'(bit_b), 6'(bit_a), 3'(target)};
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================

    task core_reset(int cycles);
      @(core_fall);
      self.core_reset_pin = 0;
      core_wait(cycles);
      self.core_reset_pin = 1;
      core_wait(5);
    endtask

    task ring_reset(int cycles);
      @(ring_fall);
      self.ring_reset_pin = 0;
      ring_wait(cycles);
      self.ring_reset_pin = 1;
      ring_wait(4);
    endtask

    // Both resets are held for the datasheet's 30 ns minimum, three ring
    // cycles, so that each domain sees the other's reset before its own ends
    task power_on();
      fork
        begin
          core_wait(24);
          self.core_reset_pin = 1;
        end
        begin
          ring_wait(6);
          self.ring_reset_pin = 1;
        end
      join
      ring_wait(4);
      core_wait(8);
      self.fault_mode = FAULT_LOW;
      expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    endtask

    // =========================================================================
    // Memory BIST
    // =========================================================================

    task bist_request();
      self.bist_request_time = -1.0;
      self.bist_state        = BIST_PENDING;
      ring_write(ADDR_BIST_CTRL, 32'h1);
    endtask

    task wait_bist_end(int limit);
      int ends     = self.bist_ends;
      int refusals = self.bist_refusals;
      int count    = 0;
      while (self.bist_ends == ends) begin
        @(core_fall);
        if (self.bist_refusals != refusals) fail("memory BIST refused");
        if (++count > limit) fail("memory BIST did not end");
      end
    endtask

    task wait_bist_refusal(int limit);
      int refusals = self.bist_refusals;
      int count    = 0;
      while (self.bist_refusals == refusals) begin
        @(core_fall);
        if (self.bist_state == BIST_RUN) fail("memory BIST started although the scheduler could not become idle");
        if (++count > limit) fail("memory BIST request was not refused");
      end
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // Power workload and throughput
    task test_virus();
      real mips;
      int  position;

      // One split per warp, neighbours taking opposite lanes. The push comes
      // first at odd positions, so that every warp ends two levels deep with
      // the split level where its first push or .pop swaps it with the top.
      self.iss_mode        = ISS_HIGH;
      self.outcome_min     = 0;
      self.outcome_max     = 0;
      self.stream_kind     = STREAM_VIRUS;
      for (int w = 0; w < NUM_WARPS; w++) begin
        position             = virus_position(w);
        taken_override[w]    = position % 2 ? 32'hAAAA_AAAA : 32'h5555_5555;
        taken_override_on[w] = 1;
        if (position % 2) send(w, make_push('1, '1, '1));
      end
      for (int w = 0; w < NUM_WARPS; w++) send(w, branch_instr());
      for (int w = 0; w < NUM_WARPS; w++) if (virus_position(w) % 2 == 0) send(w, make_push('1, '1, '1));
      wait_drained();

      // Stream in bank order from position 0
      self.complement_idle = 1;
      self.round_robin     = NUM_WARPS - 1;
      start_stream(STREAM_VIRUS, 100);
      core_wait(300);
      self.window_on = 1;
      core_wait(2400);
      self.window_on = 0;
      stop_stream();
      wait_drained();
      mips = real'(self.window_transfers) * 1000.0 / (real'(self.window_cycles) * self.core_period_ns);
      $display("FIGURE issue_mips %0.1f", mips);
      if (self.window_gaps != 0)
        fail($sformatf("%0d of %0d cycles without an issue with every warp ready", self.window_gaps,
                       self.window_cycles));
      expect_clean_status();
    endtask

    // Issue latency beside a full, blocked warp, and oldest-first selection
    task test_latency();
      int          full_warp = 5;
      int          base;
      int          worst     = 0;
      int          order[$];
      int          captured[$];
      int          start;
      logic [55:0] instr;

      self.iss_mode    = ISS_HIGH;
      self.release_min = 2;
      self.release_max = 6;

      // Block one warp on r10 and fill its buffer
      hold_release[full_warp][10] = 1;
      send_wait(full_warp, alu_instr(1, 10, 0, 0, 0, 0, 0, 0));
      send(full_warp, alu_instr(0, 0, 1, 10, 0, 0, 0, 0));
      wait_directed();
      base = accepted[full_warp] - 1;
      foreach (stream_warp[w]) stream_warp[w] = 0;
      self.stream_kind   = STREAM_PLAIN;
      self.stream_budget = -1;
      self.west_rate     = 100;
      self.probe_warp    = full_warp;
      self.stream_on     = 1;
      begin
        int last  = -1;
        int still = 0;
        while (still < 60) begin
          core_wait(1);
          if (accepted[full_warp] == last) still++;
          else still = 0;
          last = accepted[full_warp];
        end
      end
      if (accepted[full_warp] - base != BUFFER_DEPTH + 1 || self.now.dec_ready[full_warp])
        fail($sformatf("blocked warp took %0d instructions, expected %0d (dec_ready %b)",
                       accepted[full_warp] - base, BUFFER_DEPTH + 1, self.now.dec_ready[full_warp]));

      // Idle warps, one instruction at a time
      for (int step = 0; step < NUM_WARPS; step++) begin
        int warp = (step * 7 + 3) % NUM_WARPS;
        if (warp == full_warp) continue;
        for (int kind = 0; kind < 4; kind++) begin
          case (kind)
            0:       instr = plain_instr();
            1:       instr = alu_instr(1, 3, 1, 4, 0, 0, 1, 5);
            2:       instr = push_instr(24'(random32()));
            default: instr = pop_instr();
          endcase
          send_wait(warp, instr);
          if (model.warps[warp].last_latency > longint'(worst)) worst = int'(model.warps[warp].last_latency);
          if (model.warps[warp].last_latency != 6)
            fail($sformatf("issue latency %0d cycles for warp %0d, specified 6", model.warps[warp].last_latency,
                           warp));
          core_wait(6);
        end
      end
      $display("FIGURE issue_latency_cycles %0d", worst);
      if (accepted[full_warp] - transferred[full_warp] != BUFFER_DEPTH + 1)
        fail("blocked warp lost or issued instructions while blocked");

      // Drain the blocked warp
      self.probe_warp = -1;
      stop_stream();
      free_release(full_warp, 10, self.edge_count + 2);
      wait_drained();

      // Oldest ready first, one issue a cycle once the consumer accepts
      self.iss_mode = ISS_LOW;
      core_wait(4);
      for (int i = 0; i < NUM_WARPS; i++) order.push_back(i);
      for (int i = NUM_WARPS - 1; i > 0; i--) begin
        int other = random_range(0, i);
        int swap  = order[i];
        order[i]     = order[other];
        order[other] = swap;
      end
      start = capture_log.size();
      foreach (order[i]) send(order[i], plain_instr());
      wait_directed();
      core_wait(30);
      for (int i = start; i < capture_log.size(); i++) captured.push_back(capture_log[i]);
      start         = transfer_log.size();
      self.iss_mode = ISS_HIGH;
      wait_drained();
      if (transfer_log.size() - start != captured.size()) fail("oldest-first check lost packets");
      foreach (captured[i]) begin
        if (transfer_log[start + i] != captured[i])
          fail($sformatf("issue %0d went to warp %0d, oldest ready warp was %0d", i, transfer_log[start + i],
                         captured[i]));
        if (i > 0 && transfer_edge_log[start + i] != transfer_edge_log[start + i - 1] + 1)
          fail("ready warps did not issue on consecutive cycles");
      end
      expect_clean_status();
    endtask

    // Lockstep fault latency, masking and clearing
    task test_fault();
      longint appear;
      int     latency;

      self.iss_mode = ISS_HIGH;
      ring_write(ADDR_FAULT_MASK, 32'h0);
      expect_register(ADDR_FAULT_MASK, 32'h0, '1, "FAULT_MASK");

      // Mismatch in one packet's PC
      ring_write(ADDR_INJECT, inject_word(4, 40, 0, 0, 1));
      settle_status();
      self.fault_mode      = FAULT_ANY;
      self.fault_rise_edge = -1;
      send_wait(3, plain_instr());
      wait_fault(60);
      self.fault_mode = FAULT_HIGH;
      appear          = model.warps[3].last_issue_edge;
      latency         = int'(self.fault_rise_edge - appear);
      $display("FIGURE fault_latency_cycles %0d", latency);
      if (latency != 4) fail($sformatf("fault latency %0d cycles, specified 4", latency));
      core_wait(40);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, 32'h101, '1, "FAULT_STATUS after a lockstep fault");
      expect_register(ADDR_ERROR_LOG, 32'h0, '1, "ERROR_LOG after a lockstep fault");
      expect_register(ADDR_CORRECTED, 32'h0, '1, "CORRECTED after a lockstep fault");
      expect_register(ADDR_INJECT, inject_word(4, 40, 0, 0, 0), '1, "INJECT after it acted");
      mask_flag_case(4'h1, 4'h1);
      fault_clear();
      expect_register(ADDR_FAULT_STATUS, 32'h0, '1, "FAULT_STATUS after FAULT_CLEAR");

      // Masked: recorded, flag stays low
      ring_write(ADDR_FAULT_MASK, 32'hFFFF_FFF1);
      expect_register(ADDR_FAULT_MASK, 32'h1, '1, "FAULT_MASK");
      ring_write(ADDR_INJECT, inject_word(4, 7, 0, 0, 1));
      settle_status();
      send_wait(LAST_WARP, plain_instr());
      core_wait(40);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, 32'h001, '1, "FAULT_STATUS with lockstep masked");
      fault_clear();
      ring_write(ADDR_FAULT_MASK, 32'h0);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, 32'h0, '1, "FAULT_STATUS after FAULT_CLEAR");

      // Under traffic
      self.release_min = 1;
      self.release_max = 20;
      self.iss_mode    = ISS_RANDOM;
      self.iss_rate    = 80;
      start_stream(STREAM_RANDOM, 70);
      core_wait(300);
      self.fault_mode = FAULT_ANY;
      ring_write(ADDR_INJECT, inject_word(4, 50, 0, 0, 1));
      wait_fault(400);
      self.fault_mode = FAULT_HIGH;
      core_wait(100);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, 32'h101, '1, "FAULT_STATUS after a fault under traffic");
      fault_clear();
      core_wait(600);
      stop_stream();
      wait_drained();
      expect_register(ADDR_FAULT_STATUS, 32'h0, '1, "FAULT_STATUS at the end");
    endtask

    // With its categories raised, a mask written later never lowers the
    // flag. A clear that selects nothing lowers it once every raised category
    // is masked and keeps the categories, and clearing the mask raises the
    // flag again.
    task mask_flag_case(logic [3:0] raised, logic [3:0] partial);
      logic [31:0] status = {23'b0, 1'b1, 4'b0, raised};

      self.fault_mode = FAULT_HIGH;
      ring_write(ADDR_FAULT_MASK, {28'b0, partial});
      settle_status();
      core_wait(10);
      expect_register(ADDR_FAULT_STATUS, status, '1, "FAULT_STATUS with part of the categories masked");

      ring_write(ADDR_FAULT_MASK, {28'b0, raised});
      settle_status();
      core_wait(10);
      expect_register(ADDR_FAULT_STATUS, status, '1, "FAULT_STATUS with every raised category masked");

      self.fault_mode = FAULT_ANY;
      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h0));
      settle_status();
      self.fault_mode = FAULT_LOW;
      core_wait(10);
      expect_register(ADDR_FAULT_STATUS, {28'b0, raised}, '1, "FAULT_STATUS after a clear of no category");

      self.fault_mode = FAULT_ANY;
      ring_write(ADDR_FAULT_MASK, 32'h0);
      settle_status();
      self.fault_mode = FAULT_HIGH;
      core_wait(10);
      expect_register(ADDR_FAULT_STATUS, status, '1, "FAULT_STATUS with the mask cleared again");
    endtask

    // Stack instructions that reach a stack SRAM read for one warp
    task stack_round_trip(int warp, bit checked);
      for (int i = 0; i < 3; i++) send(warp, push_instr(24'(random32())));
      if (checked) begin
        for (int i = 0; i < 3; i++) send_wait(warp, pop_instr());
      end else begin
        wait_directed();
        core_wait(30);
        for (int i = 0; i < 3; i++) begin
          send(warp, pop_instr());
          wait_directed();
          core_wait(30);
        end
      end
    endtask

    // One single-bit injection, on an instruction or on a stack level
    task corrected_case(logic [31:0] inject, int warp, bit on_stack);
      ring_write(ADDR_INJECT, inject);
      settle_status();
      if (on_stack) stack_round_trip(warp, 1);
      else send_wait(warp, alu_instr(1, 9, 1, 2, 1, 3, 0, 0));
    endtask

    // One double-bit or parity injection, checked and cleared by a core reset
    task uncorrectable_case(logic [31:0] inject, int warp, bit on_stack, logic [3:0] status, int code,
                                      int copy);
      ring_write(ADDR_INJECT, inject);
      settle_status();
      self.compare_on = 0;
      self.fault_mode = FAULT_ANY;
      if (on_stack) stack_round_trip(warp, 0);
      else begin
        send(warp, plain_instr());
        wait_directed();
      end
      wait_fault(200);
      self.fault_mode = FAULT_HIGH;
      core_wait(40);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, {23'b0, 1'b1, 4'b0, status}, '1,
                      "FAULT_STATUS after an uncorrectable error");

      // A parity error is seen by both copies, under the warp as received.
      // After a double-bit error later content is not defined, so a second
      // entry is allowed.
      if (code == CODE_INPUT_PARITY)
        expect_log(code, copy, warp ^ (1 << (int'(inject[8:3]) % W)), 2, 2);
      else
        expect_log(code, copy, warp, 1, 2);
      mask_flag_case(status, status & 4'b1110);
      self.fault_mode = FAULT_ANY;
      core_reset(6);
      self.compare_on = 1;
      self.fault_mode = FAULT_LOW;
      settle_status();
      expect_clean_status();
    endtask

    // SEC-DED correction and detection in both copies
    task test_ecc();
      self.iss_mode = ISS_HIGH;

      // Single-bit errors: corrected, counted and logged for one copy, no fault
      corrected_case(inject_word(0, 17, 0, 0, 1), 5, 0);
      corrected_case(inject_word(0, 40, 0, 0, 1), 10, 0);
      settle_status();
      expect_register(ADDR_CORRECTED, 32'h0000_0002, '1, "CORRECTED after two primary corrections");
      expect_log(CODE_CORRECTED_BUFFER, 0, 5, 2, 2);
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after corrected errors");
      fault_clear();
      expect_clean_status();

      corrected_case(inject_word(1, 63, 0, 0, 1), LAST_WARP, 0);
      settle_status();
      expect_register(ADDR_CORRECTED, 32'h0001_0000, '1, "CORRECTED after target 1");
      expect_log(CODE_CORRECTED_BUFFER, 1, LAST_WARP, 1, 1);
      fault_clear();

      corrected_case(inject_word(2, 30, 0, 0, 1), 7, 1);
      settle_status();
      expect_register(ADDR_CORRECTED, 32'h0000_0001, '1, "CORRECTED after target 2");
      expect_log(CODE_CORRECTED_STACK, 0, 7, 1, 1);
      fault_clear();

      corrected_case(inject_word(3, 0, 0, 0, 1), 9, 1);
      settle_status();
      expect_register(ADDR_CORRECTED, 32'h0001_0000, '1, "CORRECTED after target 3");
      expect_log(CODE_CORRECTED_STACK, 1, 9, 1, 1);
      fault_clear();

      // A second arm replaces the first
      ring_write(ADDR_INJECT, inject_word(0, 1, 2, 1, 1));
      ring_write(ADDR_INJECT, inject_word(1, 12, 0, 0, 1));
      expect_register(ADDR_INJECT, inject_word(1, 12, 0, 0, 0), '1, "INJECT");
      settle_status();
      send_wait(2, plain_instr());
      settle_status();
      expect_register(ADDR_CORRECTED, 32'h0001_0000, '1, "CORRECTED after a replaced arm");
      expect_log(CODE_CORRECTED_BUFFER, 1, 2, 1, 1);
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after a replaced arm");
      fault_clear();
      wait_drained();

      // Double-bit and parity errors: uncorrectable, fault
      uncorrectable_case(inject_word(0, 3, 44, 1, 1), 5, 0, 4'b0011, CODE_UNCORRECTABLE_BUFFER, 0);
      uncorrectable_case(inject_word(1, 5, 60, 1, 1), 6, 0, 4'b0101, CODE_UNCORRECTABLE_BUFFER, 1);
      uncorrectable_case(inject_word(2, 8, 9, 1, 1), 7, 1, 4'b0011, CODE_UNCORRECTABLE_STACK, 0);
      uncorrectable_case(inject_word(3, 40, 41, 1, 1), 7, 1, 4'b0101, CODE_UNCORRECTABLE_STACK, 1);
      uncorrectable_case(inject_word(5, 1, 0, 0, 1), 4, 0, 4'b0110, CODE_INPUT_PARITY, 0);

      // Normal traffic after the last reset
      start_stream(STREAM_RANDOM, 60);
      core_wait(500);
      stop_stream();
      wait_drained();
      expect_clean_status();

      decoder_sweep();
    endtask

    // Pops every warp back to depth 0, then shows every restored active mask
    // in a packet
    task unwind_stacks();
      wait_drained();
      for (int warp = 0; warp < NUM_WARPS; warp++)
        repeat (model.warps[warp].depth()) send(warp, pop_instr());
      for (int warp = 0; warp < NUM_WARPS; warp++) send(warp, plain_instr());
      wait_drained();
    endtask

    // Every bit of the code word through every decoder: each of the 64
    // positions is flipped once in each instruction SRAM bank and in each
    // stack SRAM, of both copies. The arms are written 16 ring cycles apart,
    // so each has acted before the next is written, while the bank's warps or
    // every warp's stack are written every few cycles. Every flip must be
    // corrected without a fault, and each copy counts its own arms.
    task decoder_sweep();
      int stack_target;
      int arms[2] = '{0, 0};

      for (int target = 0; target < 4; target++) begin
        stack_target = target >= 2;
        for (int bank = 0; bank < (stack_target ? 1 : 4); bank++) begin
          unwind_stacks();
          foreach (stream_warp[w]) stream_warp[w] = stack_target || w % 4 == bank;
          foreach (stream_count[w]) stream_count[w] = 0;
          self.stream_kind   = stack_target ? STREAM_STACK : STREAM_PLAIN;
          self.west_rate     = 100;
          self.stream_budget = -1;
          self.stream_on     = 1;
          core_wait(20);
          for (int position = 0; position < 64; position++) begin
            ring_write(ADDR_INJECT, inject_word(target, position, 0, 0, 1));
            ring_wait(16);
            arms[target % 2]++;
          end
          stop_stream();
          unwind_stacks();
        end
      end
      settle_status();
      expect_register(ADDR_CORRECTED, {16'(arms[1]), 16'(arms[0])}, '1, "CORRECTED after the decoder sweep");
      expect_log(CODE_CORRECTED_BUFFER, 0, -1, arms[0] + arms[1], arms[0] + arms[1]);
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after the decoder sweep");
      fault_clear();
    endtask

    // Nested push and .pop, splits, and outcomes that meet stack instructions
    task test_diverge();
      int     holder;
      int     other;
      int     stacker;
      longint offset;
      longint captured;

      self.iss_mode       = ISS_HIGH;
      self.outcome_policy = OUTCOME_SPLIT;

      // Lane 30 on both sides of a split
      for (int warp = 0; warp < NUM_WARPS; warp++) lane_split_case(warp);

      for (int trial = 0; trial < 40; trial++) begin
        holder  = random_range(0, 5);
        other   = random_range(6, 9);
        stacker = random_range(10, NUM_WARPS - 1);
        offset  = longint'(random_range(-2, 2));

        // Two warps wait on held, splitting outcomes
        hold_outcome[holder] = 1;
        hold_outcome[other]  = 1;
        send(holder, push_instr(24'(random32())));
        send(holder, branch_instr());
        send(other, push_instr(24'(random32())));
        send(other, branch_instr());
        wait_directed();
        while (!outcome_pending(holder) || !outcome_pending(other)) core_wait(1);

        // A push or .pop whose grant meets the outcomes
        if (model.future_depth(stacker) == 0
            || (model.future_depth(stacker) < STACK_LEVELS - 1 && chance(50)))
          send(stacker, push_instr(24'(random32())));
        else send(stacker, pop_instr());
        wait_directed();
        captured = last_capture_edge[stacker];
        free_outcome(holder, captured + 5 + offset);
        free_outcome(other, captured + 5 + offset + longint'(random_range(0, 1)));
        while (outcome_pending(holder) || outcome_pending(other)) core_wait(1);

        // Reconverge both
        send(holder, pop_instr());
        send(holder, pop_instr());
        send(other, pop_instr());
        send(other, pop_instr());
        wait_drained();
      end

      // Random nesting on every warp
      self.outcome_policy = OUTCOME_RANDOM;
      self.weight_plain   = 15;
      self.weight_alu     = 20;
      self.weight_branch  = 25;
      self.weight_push    = 20;
      self.weight_pop     = 20;
      self.iss_mode       = ISS_RANDOM;
      self.iss_rate       = 85;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 90);
      core_wait(7000);
      stop_stream();
      wait_drained();
      expect_clean_status();
    endtask

    // Two nested splits, the inner one queued with a mask of lanes 30 and
    // 0 to 7, then unwound so that every level's mask and PC reaches the
    // east edge.
    task lane_split_case(int warp);
      taken_override_on[warp] = 1;
      taken_override[warp]    = 32'h4000_00FF;
      send(warp, push_instr(24'(random32())));
      send_wait(warp, branch_instr());
      while (wait_branch[warp]) core_wait(1);

      taken_override[warp] = 32'h0000_000F;
      send(warp, push_instr(24'(random32())));
      send_wait(warp, branch_instr());
      while (wait_branch[warp]) core_wait(1);
      if (model.warps[warp].active != 32'h0000_000F) fail("model mask after the inner split is not lanes 0 to 3");

      repeat (4) begin
        send(warp, plain_instr());
        send(warp, pop_instr());
      end
      send(warp, plain_instr());
      wait_drained();
      if (model.warps[warp].active != '1 || model.warps[warp].depth() != 0)
        fail("model stack not unwound after the lane 30 splits");
      taken_override_on[warp] = 0;
    endtask

    // Overflow and underflow
    task test_stack_limits();
      int warp  = 2;
      int other = 3;

      self.iss_mode = ISS_HIGH;
      for (int i = 0; i < 3; i++) send(other, push_instr(24'(random32())));

      // Reconvergence level, one split, then pushes up to S levels
      taken_override[warp]    = 32'h0000_FFFF;
      taken_override_on[warp] = 1;
      send(warp, push_instr(24'(random32())));
      send_wait(warp, branch_instr());
      while (wait_branch[warp]) core_wait(1);
      for (int i = 2; i < STACK_LEVELS; i++) send(warp, push_instr(24'(random32())));
      wait_drained();
      if (model.warps[warp].depth() != STACK_LEVELS) fail("stack not filled to S levels");

      // Overflow by push, then by split
      self.fault_mode = FAULT_ANY;
      send_wait(warp, push_instr(24'hABCDEF));
      wait_fault(100);
      self.fault_mode      = FAULT_HIGH;
      taken_override[warp] = 32'h0000_00FF;
      send_wait(warp, branch_instr());
      while (wait_branch[warp]) core_wait(1);
      send_wait(warp, plain_instr());

      // Unwind, then underflow
      for (int i = 0; i < STACK_LEVELS; i++) send_wait(warp, pop_instr());
      if (model.warps[warp].active != '1) fail("active mask not restored after unwinding");
      send_wait(warp, pop_instr());
      for (int i = 0; i < 3; i++) send_wait(other, pop_instr());
      core_wait(20);
      settle_status();
      expect_model_status(0);
      if (model.count_code(CODE_OVERFLOW) != 2 || model.count_code(CODE_UNDERFLOW) != 1)
        fail("model did not see two overflows and one underflow");
      expect_model_log();
      fault_clear();
      expect_clean_status();

      // Masked underflow
      ring_write(ADDR_FAULT_MASK, 32'h8);
      settle_status();
      send_wait(11, pop_instr());
      core_wait(20);
      settle_status();
      expect_model_status(1);
      expect_model_log();
      fault_clear();
      ring_write(ADDR_FAULT_MASK, 32'h0);
      settle_status();
      expect_clean_status();
      taken_override_on[warp] = 0;
    endtask

    // Scoreboard hazards, full slots, stray releases and same-cycle meetings
    task test_hazards();
      longint release_edge;
      longint captured;
      int     strays = 0;

      self.iss_mode    = ISS_HIGH;
      self.release_min = 3;
      self.release_max = 10;

      // RAW on each source and WAW, released at a known edge
      for (int kind = 0; kind < 4; kind++) begin
        hold_release[1][5] = 1;
        send_wait(1, alu_instr(1, 5, 0, 0, 0, 0, 0, 0));
        case (kind)
          0:       send(1, alu_instr(0, 0, 1, 5, 0, 0, 0, 0));
          1:       send(1, alu_instr(0, 0, 0, 0, 1, 5, 0, 0));
          2:       send(1, alu_instr(0, 0, 0, 0, 0, 0, 1, 5));
          default: send(1, alu_instr(1, 5, 0, 0, 0, 0, 0, 0));
        endcase
        wait_directed();
        core_wait(20);
        if (model.outstanding(1) != 1) fail("dependent instruction issued before its release");
        release_edge = last_release_edge[1];
        free_release(1, 5, self.edge_count + 3);
        while (last_release_edge[1] == release_edge) core_wait(1);
        release_edge = last_release_edge[1];
        wait_drained();
        if (model.warps[1].last_issue_edge != release_edge + 2)
          fail($sformatf("dependent instruction issued %0d cycles after its release, specified 2",
                         model.warps[1].last_issue_edge - release_edge));
      end

      // Four slots taken
      for (int number = 1; number <= 4; number++) hold_release[2][number] = 1;
      for (int number = 1; number <= 4; number++) send(2, alu_instr(1, number, 0, 0, 0, 0, 0, 0));
      send(2, alu_instr(0, 0, 1, 7, 1, 8, 0, 0));
      send(2, alu_instr(1, 6, 0, 0, 0, 0, 0, 0));
      wait_directed();
      core_wait(20);
      if (model.outstanding(2) != 1) fail("write issued with all four slots taken");
      release_edge = last_release_edge[2];
      free_release(2, 3, self.edge_count + 2);
      while (last_release_edge[2] == release_edge) core_wait(1);
      release_edge = last_release_edge[2];
      core_wait(12);
      if (model.outstanding(2) != 0 || model.warps[2].last_issue_edge != release_edge + 2)
        fail("write did not issue two cycles after a slot was released");
      send(2, alu_instr(0, 0, 1, 6, 0, 0, 1, 1));
      core_wait(20);
      free_release(2, 1, self.edge_count + 2);
      free_release(2, 2, self.edge_count + 5);
      free_release(2, 4, self.edge_count + 9);
      wait_drained();

      slot_sweep();

      // Stray releases, logged and ignored
      stray_release(3, 40);
      strays++;
      hold_release[3][8] = 1;
      send_wait(3, alu_instr(1, 8, 0, 0, 0, 0, 0, 0));
      stray_release(3, 9);
      strays++;
      core_wait(10);
      send(3, alu_instr(0, 0, 1, 8, 0, 0, 0, 0));
      core_wait(30);
      if (model.outstanding(3) != 1) fail("stray release freed a slot");
      free_release(3, 8, self.edge_count + 1);
      wait_drained();
      stray_release(3, 8);
      strays++;
      core_wait(10);
      stray_outcome(11);
      strays++;
      core_wait(10);

      // Strays on consecutive cycles, so both copies log in one cycle
      for (int number = 50; number < 54; number++) begin
        stray_release(10, number);
        strays++;
      end
      core_wait(20);

      // A release and an issue for one warp at one edge
      for (longint offset = -1; offset <= 1; offset++) begin
        hold_release[4][1] = 1;
        send_wait(4, alu_instr(1, 1, 0, 0, 0, 0, 0, 0));
        hold_release[4][2] = 1;
        send(4, alu_instr(1, 2, 0, 0, 0, 0, 0, 0));
        wait_directed();
        captured = last_capture_edge[4];
        free_release(4, 1, captured + 5 + offset);
        send(4, alu_instr(0, 0, 1, 1, 0, 0, 0, 0));
        send(4, alu_instr(0, 0, 0, 0, 1, 2, 0, 0));
        core_wait(40);
        if (model.outstanding(4) != 1) fail("read of a held register issued");
        free_release(4, 2, self.edge_count + 1);
        wait_drained();
      end

      // Two ready warps back to back
      self.iss_mode = ISS_LOW;
      for (int i = 0; i < 8; i++) begin
        send(8, plain_instr());
        send(11, alu_instr(0, 0, 1, 30 + i, 0, 0, 0, 0));
      end
      wait_directed();
      core_wait(20);
      self.iss_mode = ISS_HIGH;
      wait_drained();

      // Random hazards on a small register file
      self.register_pool  = 6;
      self.weight_plain   = 5;
      self.weight_alu     = 75;
      self.weight_branch  = 10;
      self.weight_push    = 5;
      self.weight_pop     = 5;
      self.release_min    = 0;
      self.release_max    = 25;
      self.iss_mode       = ISS_RANDOM;
      self.iss_rate       = 80;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 80);
      core_wait(5000);
      stop_stream();
      wait_drained();
      settle_status();
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after protocol errors");
      if (model.errors.size() != strays) fail("model did not log every stray release and outcome");
      expect_model_log();

      // Warp numbers past NUM_WARPS exist unless NUM_WARPS is a power of two
      if (WARP_SPAN > NUM_WARPS) begin
        self.iss_mode    = ISS_HIGH;
        self.release_min = 3;
        self.release_max = 10;
        range_case(NUM_WARPS);
        range_case(WARP_SPAN - 1);
        range_case(random_range(NUM_WARPS, WARP_SPAN - 1));
      end
    endtask

    // Every slot of every warp against every register field of a head. Slots
    // 0 to s hold writes whose releases are held, and a head that uses the
    // register of slot s in one field must wait for that release and issue
    // exactly two cycles after it. A read frees slot s, and the write sent
    // again takes it back as the lowest free slot. A write takes slot s
    // itself, and for slot 3 slot 0 is freed first, so that only the
    // register and not a full scoreboard holds it back.
    task slot_sweep();
      int          numbers[$];
      int          number;
      logic [55:0] probe;

      for (int warp = 0; warp < NUM_WARPS; warp++) begin
        numbers.delete();
        while (numbers.size() < 4) begin
          number = random_range(0, 63);
          if (!(number inside {numbers})) numbers.push_back(number);
        end
        for (int slot = 0; slot < 4; slot++) begin
          hold_release[warp][numbers[slot]] = 1;
          send_wait(warp, alu_instr(1, numbers[slot], 0, 0, 0, 0, 0, 0));
          for (int field = 1; field <= 4; field++) begin
            case (field)
              1:       probe = alu_instr(0, 0, 1, numbers[slot], 0, 0, 0, 0);
              2:       probe = alu_instr(0, 0, 0, 0, 1, numbers[slot], 0, 0);
              3:       probe = alu_instr(0, 0, 0, 0, 0, 0, 1, numbers[slot]);
              default: probe = alu_instr(1, numbers[slot], 0, 0, 0, 0, 0, 0);
            endcase
            if (field == 4 && slot == 3) begin
              free_release(warp, numbers[0], self.edge_count + 1);
              wait_release(warp);
            end
            slot_probe(warp, numbers[slot], probe, field == 4);
            if (field < 4) begin
              hold_release[warp][numbers[slot]] = 1;
              send_wait(warp, alu_instr(1, numbers[slot], 0, 0, 0, 0, 0, 0));
            end
          end
        end
        foreach (numbers[i]) free_release(warp, numbers[i], self.edge_count + 1 + i);
        wait_drained();
      end
    endtask

    // Waits for the next release of a warp to be accepted
    task wait_release(int warp);
      longint previous = last_release_edge[warp];
      int     count    = 0;

      while (last_release_edge[warp] == previous) begin
        core_wait(1);
        if (++count > 200) fail($sformatf("release for warp %0d not accepted", warp));
      end
    endtask

    task slot_probe(int warp, int number, logic [55:0] probe, bit keep);
      longint release_edge;

      send(warp, probe);
      wait_directed();
      core_wait(10);
      if (model.outstanding(warp) != 1)
        fail($sformatf("warp %0d issued while r%0d was pending", warp, number));
      free_release(warp, number, self.edge_count + 1);
      hold_release[warp][number] = keep;
      wait_release(warp);
      release_edge = last_release_edge[warp];
      core_wait(6);
      if (model.outstanding(warp) != 0 || model.warps[warp].last_issue_edge != release_edge + 2)
        fail($sformatf("warp %0d did not issue two cycles after the release of r%0d", warp, number));
    endtask

    // An instruction, a release and an outcome for one warp number past
    // NUM_WARPS. Each is accepted, dropped and logged as code 8 by both
    // copies. The warp that shares its low bits is kept waiting on a write
    // and on an outcome, and must see neither the release nor the outcome.
    task range_case(int warp);
      int low_warp  = warp - WARP_SPAN / 2;
      int number    = random_range(1, 63);
      int transfers = self.range_transfers;

      wait_drained();
      fault_clear();

      // Instructions, none of which may issue
      hold_release[low_warp][number] = 1;
      send_wait(low_warp, alu_instr(1, number, 0, 0, 0, 0, 0, 0));
      send(warp, pop_instr());
      send(warp, alu_instr(1, number, 1, number, 0, 0, 0, 0));
      send(warp, branch_instr());
      wait_directed();
      core_wait(20);

      // Release, which must leave the low warp's slot taken
      stray_release(warp, number);
      core_wait(10);
      send(low_warp, alu_instr(0, 0, 1, number, 0, 0, 0, 0));
      core_wait(30);
      if (model.outstanding(low_warp) != 1)
        fail($sformatf("release for warp %0d freed r%0d of warp %0d", warp, number, low_warp));
      free_release(low_warp, number, self.edge_count + 1);
      wait_drained();

      // Outcome, which must leave the low warp waiting
      hold_outcome[low_warp] = 1;
      send_wait(low_warp, branch_instr());
      stray_outcome(warp);
      core_wait(20);
      free_outcome(low_warp, self.edge_count + 1);
      wait_drained();
      send_wait(low_warp, plain_instr());

      if (self.range_transfers - transfers != 5)
        fail($sformatf("%0d transfers for warp %0d accepted, expected 5", self.range_transfers - transfers, warp));
      settle_status();
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after warp numbers out of range");
      expect_register(ADDR_CORRECTED, '0, '1, "CORRECTED after warp numbers out of range");
      if (model.errors.size() != 5) fail("model did not log every transfer out of range");
      expect_model_log();
    endtask

    // Consumer backpressure and one full warp while the others stream
    task test_backpressure();
      int          full_warp = 10;
      logic [31:0] value;

      self.iss_mode          = ISS_RANDOM;
      self.iss_rate          = 50;
      self.release_min       = 1;
      self.release_max       = 16;
      self.ring_out_rate     = 60;
      self.ring_foreign_rate = 20;

      hold_release[full_warp][12] = 1;
      send_wait(full_warp, alu_instr(1, 12, 0, 0, 0, 0, 0, 0));
      send(full_warp, alu_instr(0, 0, 1, 12, 0, 0, 0, 0));
      wait_directed();
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 100);
      stream_warp[full_warp] = 0;
      self.probe_warp        = full_warp;
      repeat (12) begin
        ring_read(ADDR_ID, value);
        core_wait(40);
      end
      if (accepted[full_warp] - transferred[full_warp] != BUFFER_DEPTH + 1 || self.now.dec_ready[full_warp])
        fail($sformatf("full warp holds %0d instructions, expected %0d",
                       accepted[full_warp] - transferred[full_warp],
                       BUFFER_DEPTH + 1));
      self.probe_warp        = -1;
      stream_warp[full_warp] = 1;
      free_release(full_warp, 12, self.edge_count + 1);
      core_wait(2500);
      stop_stream();
      wait_drained();
      self.ring_out_rate     = 100;
      self.ring_foreign_rate = 0;
      ring_wait(10);
      expect_clean_status();
    endtask

    // Core reset alone, in traffic
    task test_core_reset();
      logic [31:0] value;
      int          tags[3];
      int          full_length;

      ring_write(ADDR_FAULT_MASK, 32'h4);
      ring_write(ADDR_INJECT, 32'h0000_5A3C);
      self.iss_mode       = ISS_RANDOM;
      self.iss_rate       = 70;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 90);
      core_wait(700);

      // Long reset with a packet waiting on the east edge, and ring traffic
      self.iss_mode       = ISS_LOW;
      core_wait(30);
      self.offer_in_reset = 1;
      @(core_fall);
      self.core_reset_pin = 0;
      core_wait(6);
      if (!self.packet_at_reset) fail("no packet stood on the east edge when the core reset was seen");
      self.iss_mode = ISS_RANDOM;
      expect_register(ADDR_ID, ID_VALUE, '1, "ID in core reset");
      expect_register(ADDR_FAULT_MASK, 32'h4, '1, "FAULT_MASK in core reset");
      expect_register(ADDR_INJECT, 32'h5A3C, '1, "INJECT in core reset");
      expect_register(ADDR_FAULT_STATUS, 32'h0, '1, "FAULT_STATUS in core reset");
      expect_register(ADDR_ERROR_LOG, 32'h0, '1, "ERROR_LOG in core reset");
      expect_register(ADDR_CORRECTED, 32'h0, '1, "CORRECTED in core reset");
      expect_register(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS in core reset");
      expect_register(ADDR_FAULT_CLEAR, 32'h0, '1, "FAULT_CLEAR, write-only");
      expect_register(ADDR_BIST_CTRL, 32'h0, '1, "BIST_CTRL, write-only");
      ring_write(ADDR_FAULT_MASK, 32'hC);
      ring_write(ADDR_BIST_CTRL, 32'h1);
      ring_write(ADDR_INJECT, inject_word(1, 20, 0, 0, 1));
      ring_wait(4);

      // Transfers waiting for the first cycle after reset. Three commands are
      // queued so that the node takes them 1.5, 2.5 and 3.5 ring cycles after
      // the reset pin rises, and none of them may act.
      stop_stream();
      send(0, plain_instr());
      stray_release(1, 33);
      stray_outcome(2);
      core_wait(2);
      self.command_delays.delete();
      @(ring_fall);
      tags[0] = ring_post(1, ADDR_BIST_CTRL, 32'h1);
      tags[1] = ring_post(1, ADDR_INJECT, inject_word(0, 33, 0, 0, 1));
      tags[2] = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
      @(core_fall);
      self.core_reset_pin = 1;
      ring_collect(tags[0], ADDR_BIST_CTRL, value);
      ring_collect(tags[1], ADDR_INJECT, value);
      ring_collect(tags[2], ADDR_FAULT_CLEAR, value);
      if (self.command_delays.size() != 3) fail("commands after the core reset not seen by the bench");
      foreach (self.command_delays[i])
        if (self.command_delays[i] <= 0.0 || self.command_delays[i] > 4.0 * RING_PERIOD)
          fail($sformatf("command taken %0.1f ns after the core reset, not within four ring cycles",
                         self.command_delays[i]));
      core_wait(8);
      self.offer_in_reset = 0;
      if (!self.first_west || !self.first_wb || !self.first_br)
        fail($sformatf("transfer in the first cycle after core reset refused (west %b wb %b br %b)",
                       self.first_west,
                       self.first_wb, self.first_br));
      wait_drained();

      // No command acted and the new mask reached the core. The log holds
      // three errors of both copies, six entries, or four if both strays
      // fall in one cycle and each copy counts that cycle once.
      ring_wait(40);
      expect_register(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after requests in and after core reset");
      expect_register(ADDR_INJECT, inject_word(0, 33, 0, 0, 0), '1, "INJECT after arms in and after core reset");
      send_wait(5, pop_instr());
      send_wait(0, plain_instr());
      core_wait(20);
      settle_status();
      expect_model_status(1);
      expect_register(ADDR_CORRECTED, 32'h0, '1, "CORRECTED after arms in and after core reset");
      ring_read(ADDR_ERROR_LOG, value);
      if (!value[0] || !(value[4:1] == 4'd9 && value[10:6] == 5'd1 || value[4:1] == 4'd10 && value[10:6] == 5'd2)
          || value[5] || value[15:11] != 0 || value[31:16] != 6 && value[31:16] != 4)
        fail($sformatf("ERROR_LOG %08h after first-cycle strays and an underflow", value));
      fault_clear();
      ring_write(ADDR_FAULT_MASK, 32'h0);

      // Short reset in traffic, with a mask written before it
      ring_write(ADDR_FAULT_MASK, 32'h8);
      start_stream(STREAM_RANDOM, 90);
      stream_warp[LAST_WARP] = 0;
      core_wait(500);
      core_reset(3);
      core_wait(500);
      stop_stream();
      wait_drained();
      send_wait(LAST_WARP, pop_instr());
      core_wait(20);
      settle_status();
      expect_model_status(1);
      expect_model_log();
      fault_clear();
      ring_write(ADDR_FAULT_MASK, 32'h0);
      settle_status();
      expect_clean_status();

      // Resets around an underflow, short ones only up to its decision
      for (int lead = 0; lead <= 2; lead++) begin
        reset_event_case(lead, lead, 1);
        reset_event_case(lead + 3, lead, 2);
      end
      full_length = int'(4.0 * RING_PERIOD / self.core_period_ns);
      for (int lead = 0; lead <= 5; lead++) reset_event_case(lead + 6, lead, full_length);
      if (self.core_resets_seen != 14) fail("core resets not seen by the bench");
    endtask

    // The pin falls lead cycles after a .pop at depth 0 is captured. At lead
    // 2 the reset reaches the primary in the cycle in which the underflow is
    // decided, and the shadow two cycles later in its own, so neither copy
    // holds the error when its reset arrives. Later leads get only a reset of
    // full length, because whether a short reset drops an error that the
    // shadow raised just before its own reset is not defined.
    task reset_event_case(int warp, int lead, int length);
      self.iss_mode   = ISS_HIGH;
      self.fault_mode = FAULT_ANY;
      send(warp, pop_instr());
      wait_directed();
      core_wait(lead);
      self.core_reset_pin = 0;
      fork
        begin
          core_wait(length);
          self.core_reset_pin = 1;
        end
        begin
          core_wait(4);
          self.fault_mode      = FAULT_LOW;
          self.fault_rise_edge = -1;
        end
      join
      core_wait(30);
      settle_status();
      expect_clean_status();
    endtask

    // FAULT_MASK written well inside a core reset (interface specification,
    // sections 6.3 and 8): the ring registers are sent to the core again when
    // the reset ends, so the first fault after it is judged by the mask as
    // written. A .pop at depth 0 waits for the first cycle after the reset,
    // and its underflow is raised about eight cycles after the readies rise.
    // Case 0 unmasks the stack category in the reset, so the flag rises and
    // holds; case 1 masks it, so the flag never rises.
    task core_reset_mask_case(logic [3:0] prior, logic [3:0] written, int write_at, int length);
      longint      start;
      int          edges;
      logic [31:0] value;

      mask_write(prior);
      ring_wait(4);
      self.iss_mode = ISS_HIGH;
      self.fault_mode = written[3] ? FAULT_LOW : FAULT_ANY;
      @(ring_fall);
      start = self.ring_edge_count;
      self.core_reset_pin = 0;
      ring_wait(write_at);
      ring_write(ADDR_FAULT_MASK, {28'b0, written});
      expect_register(ADDR_FAULT_MASK, {28'b0, written}, '1, "FAULT_MASK written in a core reset");
      if (self.ring_edge_count >= start + length - 4) fail("mask write in the core reset took too long");
      while (self.ring_edge_count < start + length) @(ring_fall);
      send(LAST_WARP, pop_instr());
      @(core_fall);
      self.core_reset_pin = 1;
      edges = 0;
      while (west_directed.size() != 0) begin
        @(core_fall);
        if (++edges > 6) fail(".pop offered at the end of a core reset not accepted within two cycles");
      end
      self.fault_rise_edge = -1;
      faults.mask = written;
      core_wait(40);
      // Unmasked, the flag rises with the category, a cycle after the
      // packet; a mask that arrives late raises it only when it falls
      if (!written[3] && (self.fault_rise_edge < model.warps[LAST_WARP].last_issue_edge
                          || self.fault_rise_edge > model.warps[LAST_WARP].last_issue_edge + 4))
        fail($sformatf("fault_flag rose at edge %0d for an underflow issued at edge %0d, with FAULT_MASK 0",
                       self.fault_rise_edge, model.warps[LAST_WARP].last_issue_edge));
      faults.step(4'h8, 0, '0);
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      follow_flag();
      ring_wait(8);
      expect_register(ADDR_FAULT_STATUS, written[3] ? 32'h008 : 32'h108, '1,
                      $sformatf("FAULT_STATUS after FAULT_MASK %0h was written in a core reset (before %0h)",
                                written, prior));
      expect_faults($sformatf("after FAULT_MASK %0h was written in a core reset", written));
      fault_clear();
      mask_write(4'h0);
    endtask

    task test_core_reset_mask();
      core_reset_mask_case(4'h8, 4'h0, 8, 24);
      core_reset_mask_case(4'h0, 4'h8, 12, 40);
      core_reset_mask_case(4'h8, 4'h0, 12, 40);
      core_reset_mask_case(4'h0, 4'h8, 8, 24);
    endtask

    // Ring reset alone, in traffic
    task test_ring_reset();
      logic [31:0] value;
      int          tag;
      ring_request_t request;

      ring_write(ADDR_FAULT_MASK, 32'h8);
      ring_write(ADDR_INJECT, 32'h0000_1234);
      self.iss_mode       = ISS_RANDOM;
      self.iss_rate       = 75;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 90);
      stream_warp[LAST_WARP] = 0;
      core_wait(400);

      // Reset with two flits stuck in the node and a read waiting for the first cycle
      self.ring_out_rate = 0;
      ring_wait(2);
      for (int i = 0; i < 3; i++) begin
        request.flit = {1'b0, 1'b1, 4'h3, 8'(i), random32()};
        request.tag  = -1;
        ring_requests.push_back(request);
      end
      ring_wait(8);
      if (self.ring_inside != 2 || ring_requests.size() != 1) fail("ring node did not hold two flits");
      ring_requests.delete();
      @(ring_fall);
      self.ring_reset_pin = 0;
      ring_wait(3);
      tag            = self.ring_tag++;
      request.flit   = {1'b0, 1'b0, RING_NODE, ADDR_FAULT_MASK, 32'h0};
      request.tag    = tag;
      ring_done[tag] = 0;
      ring_lost[tag] = 0;
      ring_requests.push_back(request);
      ring_wait(3);
      self.ring_out_rate = 100;
      @(ring_fall);
      self.ring_reset_pin = 1;
      ring_wait(8);
      if (!self.ring_first_accepted) fail("ring flit in the first cycle after ring reset refused");
      if (!ring_done[tag] || ring_lost[tag] || ring_result[tag] != 0)
        fail("FAULT_MASK not cleared by ring reset");
      expect_register(ADDR_INJECT, 32'h0, '1, "INJECT after ring reset");

      // The core returned to an unmasked default
      settle_status();
      self.fault_mode = FAULT_ANY;
      send_wait(LAST_WARP, pop_instr());
      wait_fault(200);
      self.fault_mode = FAULT_HIGH;
      settle_status();
      expect_model_status(0);
      fault_clear();
      core_wait(300);
      stop_stream();
      wait_drained();

      // An armed injection is dropped by ring reset
      ring_write(ADDR_INJECT, inject_word(0, 4, 20, 1, 1));
      settle_status();
      ring_reset(6);
      settle_status();
      for (int warp = 0; warp < 4; warp++) send_wait(warp, plain_instr());
      core_wait(20);
      settle_status();
      expect_clean_status();

      test_mode_case();
      for (int warp = 0; warp < NUM_WARPS; warp++) send(warp, random_alu(0));
      wait_drained();
      settle_status();
      expect_clean_status();
    endtask

    // In test mode both reset synchronizers are bypassed and the ring domain
    // runs on core_clk, so every ready rises at the first core edge after its
    // reset pin rises. The port checks assume functional clocking and are
    // paused until both resets have been held again with test mode off.
    task test_mode_case();
      bit ring_low;
      bit ring_high;

      self.iss_mode = ISS_HIGH;
      wait_drained();
      @(core_fall);
      self.core_reset_pin = 0;
      @(ring_fall);
      self.ring_reset_pin = 0;
      ring_wait(4);
      self.checks_paused  = 1;
      self.test_mode_pin  = 1;
      core_wait(8);
      if (self.now.ring_in_ready !== 1'b0 || self.now.dec_ready !== '0 || self.now.wb_ready !== 1'b0
          || self.now.br_ready !== 1'b0)
        fail("ready high in test mode with both resets asserted");

      // Ring reset released
      self.ring_rise_time   = -1.0;
      self.edges_after_ring = 0;
      ring_low              = 0;
      ring_high             = 0;
      @(ring_fall);
      self.ring_reset_pin = 1;
      while (self.edges_after_ring < 2) begin
        @(core_fall);
        if (self.ring_rise_time >= 0.0 && self.edges_after_ring == 0) begin
          ring_low = 1;
          if (self.now.ring_in_ready !== 1'b0) fail("ring_in_ready high before the first core edge in test mode");
        end
        if (self.edges_after_ring >= 1) begin
          ring_high = 1;
          if (self.now.ring_in_ready !== 1'b1)
            fail("ring_in_ready low after the first core edge past ring_rst_n in test mode");
        end
      end
      self.ring_rise_time = -1.0;
      if (!ring_low || !ring_high) fail("ring_in_ready not sampled on both sides of the first core edge");

      // Core reset released at the next core edge
      @(core_fall);
      self.core_reset_pin = 1;
      @(core_fall);
      if (self.now.dec_ready !== '0 || self.now.wb_ready !== 1'b0 || self.now.br_ready !== 1'b0)
        fail("ready high before the first core edge past core_rst_n in test mode");
      @(core_fall);
      if (self.now.dec_ready !== '1 || self.now.wb_ready !== 1'b1 || self.now.br_ready !== 1'b1)
        fail("ready low after the first core edge past core_rst_n in test mode");

      // Back to functional mode through both resets
      core_wait(4);
      @(core_fall);
      self.core_reset_pin = 0;
      @(ring_fall);
      self.ring_reset_pin = 0;
      ring_wait(2);
      self.test_mode_pin = 0;
      ring_wait(4);
      self.checks_paused = 0;
      fork
        begin
          core_wait(2);
          self.core_reset_pin = 1;
        end
        begin
          ring_wait(1);
          self.ring_reset_pin = 1;
        end
      join
      ring_wait(4);
      core_wait(8);
      expect_register(ADDR_ID, ID_VALUE, '1, "ID after test mode");
    endtask

    // =========================================================================
    // Status reads after a ring reset
    // =========================================================================

    function string register_name(logic [7:0] address);
      case (address)
        ADDR_FAULT_STATUS: return "FAULT_STATUS";
        ADDR_BIST_STATUS:  return "BIST_STATUS";
        ADDR_ERROR_LOG:    return "ERROR_LOG";
        ADDR_CORRECTED:    return "CORRECTED";
        default:           return $sformatf("register %02h", address);
      endcase
    endfunction

    // Status registers as the fault model holds the core. BIST_STATUS reads
    // 0 once the core has seen a ring reset.
    function logic [31:0] status_expected(logic [7:0] address);
      case (address)
        ADDR_FAULT_STATUS: return faults.status();
        ADDR_ERROR_LOG:    return faults.log_valid ? {16'(faults.log_count), 5'b0, 5'(faults.log_warp),
                                                      1'(faults.log_copy), 4'(faults.log_code), 1'b1} : '0;
        ADDR_CORRECTED:    return faults.corrected_value();
        default:           return '0;
      endcase
    endfunction

    // Ring reset held for length ring cycles, with status reads queued on
    // ring_in so that the node takes them back to back from the first cycle
    // after it. A stray_warp of 0 or more sends a release for that warp,
    // which matches no slot, four ring cycles into the reset.
    task status_reset_reads(int length, logic [7:0] addresses[$], int stray_warp, string what);
      int          tags[$];
      logic [31:0] values[$];
      logic [31:0] value;
      logic [31:0] expected;
      longint      rise_edge;

      if (!faults.flag) self.fault_mode = FAULT_ANY;
      @(ring_fall);
      self.ring_reset_pin = 0;

      // Queued once ring_in_ready has fallen, so that none is taken before the reset
      ring_wait(3);
      foreach (addresses[i]) tags.push_back(ring_post(0, addresses[i], '0));
      for (int cycle = 3; cycle < length; cycle++) begin
        if (cycle == 4 && stray_warp >= 0) stray_release(stray_warp, 33);
        ring_wait(1);
      end

      self.ring_first_accepted = 0;
      self.ring_reset_pin      = 1;
      rise_edge                = self.ring_edge_count + 1;
      if (stray_warp >= 0 && self.releases.size() != 0) fail("release in the ring reset not accepted");

      // The core returned to mask 0 and kept its categories, log and counts
      faults.mask = '0;
      faults.step('0, 0, '0);
      if (stray_warp >= 0) begin
        faults.log_error(CODE_STRAY_RELEASE, 0, stray_warp);
        faults.log_error(CODE_STRAY_RELEASE, 1, stray_warp);
      end
      follow_flag();

      foreach (tags[i]) begin
        ring_collect(tags[i], addresses[i], value);
        values.push_back(value);
      end
      if (!self.ring_first_accepted) fail($sformatf("read in the first cycle %s refused", what));
      foreach (tags[i]) begin
        if (accepted_ring_edge[tags[i]] != accepted_ring_edge[tags[0]] + i)
          fail($sformatf("reads %s not taken back to back", what));
        expected = status_expected(addresses[i]);
        if (trace)
          $display("%0d ring  %s %08h at ring edge %0d after ring_rst_n rose", edge_count,
                   register_name(addresses[i]), values[i], accepted_ring_edge[tags[i]] - rise_edge);
        if (values[i] !== expected)
          fail($sformatf("%s %s reads %08h at ring edge %0d after ring_rst_n rose, expected %08h",
                         register_name(addresses[i]), what, values[i], accepted_ring_edge[tags[i]] - rise_edge,
                         expected));
      end
      if (self.now.fault_flag !== faults.flag)
        fail($sformatf("fault_flag %b %s, model %b", self.now.fault_flag, what, faults.flag));
    endtask

    // Status registers read from the first cycle after short and long ring
    // resets
    task test_ring_status();
      logic [7:0] order[$];
      logic [7:0] reads[$];

      // Short resets with a category, the log and a corrected count held
      self.iss_mode = ISS_HIGH;
      raise_stack();
      corrected_case(inject_word(0, 17, 0, 0, 1), 12, 0);
      wait_drained();
      faults.correct(0);
      faults.log_error(CODE_CORRECTED_BUFFER, 0, 12);
      expect_faults("before the short ring resets");

      // Each reset follows a passing memory BIST, whose result it withdraws.
      // The order of the reads turns by one per reset, so that every
      // register is read once in the first cycle. BIST_STATUS goes first
      // after the shortest reset, which leaves the least time for a word
      // loaded after the core saw the reset to reach the node.
      order = '{ADDR_BIST_STATUS, ADDR_FAULT_STATUS, ADDR_ERROR_LOG, ADDR_CORRECTED};
      for (int length = 3; length <= 6; length++) begin
        bist_request();
        wait_bist_end(40000);
        settle_status();
        expect_register(ADDR_BIST_STATUS, 32'h1A, '1, "BIST_STATUS after memory BIST");
        ring_wait(40);
        reads.delete();
        repeat (2) foreach (order[i]) reads.push_back(order[i]);
        status_reset_reads(length, reads, -1, $sformatf("after a ring reset of %0d cycles", length));
        order.push_back(order.pop_front());
      end
      fault_clear();
      expect_faults("after the short ring resets and a clear");

      // Long reset in which the mask falls and a stray release is logged
      mask_write(4'h8);
      raise_stack();
      expect_faults("with the stack category masked");
      reads.delete();
      for (int round = 0; round < 5; round++) begin
        reads.push_back(ADDR_FAULT_STATUS);
        reads.push_back(ADDR_ERROR_LOG);
      end
      status_reset_reads(38, reads, 3, "after a ring reset of 38 cycles with a stray release");
      fault_clear();
      expect_clean_status();
    endtask

    // Memory BIST from the ring
    task test_bist();
      logic [31:0] value;

      self.iss_mode = ISS_HIGH;

      // Passing run from idle, with a second request while busy. Until a BIST
      // has ended only busy, done and refused can be set.
      bist_request();
      while (self.bist_state != BIST_RUN) core_wait(1);
      ring_wait(20);
      ring_write(ADDR_BIST_CTRL, 32'h1);
      expect_register(ADDR_BIST_STATUS, 32'h1, '1, "BIST_STATUS during the first memory BIST");
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h1A, '1, "BIST_STATUS after a passing memory BIST");
      ring_wait(30);
      if (self.bist_state != BIST_OFF) fail("request while busy started a second memory BIST");

      // A write without bit 0 requests nothing
      ring_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
      ring_wait(30);

      // Injected failures in each copy. Armed before the request, the flip
      // lands on the first write, so the first failing read is at address 0,
      // and every instruction SRAM fails in that cycle.
      ring_write(ADDR_INJECT, inject_word(0, 9, 0, 0, 1));
      settle_status();
      bist_request();
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h12, '1, "BIST_STATUS after a primary instruction SRAM failure");
      ring_write(ADDR_INJECT, inject_word(3, 33, 0, 0, 1));
      settle_status();
      bist_request();
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h0004_000A, '1, "BIST_STATUS after a shadow stack SRAM failure");

      // Armed while the engines run, so a later write fails
      bist_request();
      while (self.bist_state != BIST_RUN) core_wait(1);
      ring_write(ADDR_INJECT, inject_word(2, 61, 0, 0, 1));
      wait_bist_end(40000);
      settle_status();
      ring_read(ADDR_BIST_STATUS, value);
      if (value[4:0] != 5'b10010 || value[7:5] != 4 || value[31:16] != 0)
        fail($sformatf("BIST_STATUS %08h after a primary stack SRAM failure", value));
      bist_window_case(900, 1664);
      bist_window_case(1800, 2176);
      settle_status();
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after failing memory BISTs");
      core_reset(6);
      settle_status();
      expect_register(ADDR_BIST_STATUS, '0, '1, "BIST_STATUS after a core reset");
      expect_clean_status();

      // Refused while a warp stays diverged, releases still accepted. No BIST
      // has ended since the reset, so only refused is set.
      send_wait(6, push_instr(24'h5E1F00));
      self.release_min = 400;
      self.release_max = 400;
      send_wait(4, alu_instr(1, 3, 0, 0, 0, 0, 0, 0));
      self.release_min = 1;
      self.release_max = 12;
      bist_request();
      wait_bist_refusal(4000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h4, '1, "BIST_STATUS after a refused request");
      expect_log(CODE_BIST_REFUSED, 0, 0, 2, 2);
      send_wait(6, pop_instr());
      wait_drained();

      // Refused while a write stays outstanding
      hold_release[9][7] = 1;
      send_wait(9, alu_instr(1, 7, 0, 0, 0, 0, 0, 0));
      bist_request();
      wait_bist_refusal(4000);
      free_release(9, 7, self.edge_count + 1);
      send_wait(9, alu_instr(0, 0, 1, 7, 0, 0, 0, 0));
      wait_drained();
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h4, '1, "BIST_STATUS after a second refused request");
      expect_log(CODE_BIST_REFUSED, 0, 0, 4, 4);
      expect_register(ADDR_FAULT_STATUS, '0, '1, "FAULT_STATUS after refused requests");
      fault_clear();

      // Request in traffic waits for idle
      self.weight_plain   = 30;
      self.weight_alu     = 50;
      self.weight_branch  = 20;
      self.weight_push    = 0;
      self.weight_pop     = 0;
      self.outcome_policy = OUTCOME_UNIFORM;
      self.iss_mode       = ISS_RANDOM;
      self.iss_rate       = 80;
      self.release_max    = 30;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 100);
      core_wait(400);
      bist_request();
      wait_bist_end(40000);
      core_wait(400);
      stop_stream();
      wait_drained();
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h1A, '1, "BIST_STATUS after a memory BIST in traffic");

      // Ring reset in a running memory BIST loses its result
      self.iss_mode    = ISS_HIGH;
      self.release_max = 12;
      bist_request();
      while (self.bist_state != BIST_RUN) core_wait(1);
      ring_reset(6);
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h0, '1, "BIST_STATUS after ring reset in memory BIST");
      for (int warp = 0; warp < NUM_WARPS; warp++) send(warp, random_alu(0));
      wait_drained();
      expect_clean_status();
    endtask

    // An arm that reaches the primary in a gap between two writes of its
    // instruction SRAMs lands on the next one, at address 63. With one
    // operation a cycle, the gap after up(r1,w0) runs from cycle 896 to 1,664
    // of the run, and down(r1,w0) reads address 63 first. The gap after
    // down(r0,w1) runs from cycle 1,792 to 2,176, and the flip is first read
    // by up(r0). The arm is written from the start of the gap and takes
    // effect within 16 ring cycles of its response.
    task bist_window_case(int first, int last);
      longint effect;

      bist_request();
      while (self.bist_state != BIST_RUN) core_wait(1);
      while (self.edge_count < self.bist_run_edge + first) core_wait(1);
      ring_write(ADDR_INJECT, inject_word(0, 22, 0, 0, 1));
      effect = self.edge_count - self.bist_run_edge + longint'(16.0 * RING_PERIOD / self.core_period_ns);
      if (effect > last || self.bist_state != BIST_RUN)
        fail($sformatf("arm for the address check may act at cycle %0d of the run, after the gap", effect));
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h3F12, '1, "BIST_STATUS after a failure at address 63");
    endtask

    // Everything at once
    task test_random();
      logic [31:0] value;
      logic [3:0]  mask;

      self.iss_mode          = ISS_RANDOM;
      self.iss_rate          = 75;
      self.release_min       = 0;
      self.release_max       = 20;
      self.outcome_min       = 0;
      self.outcome_max       = 20;
      self.wb_rate           = 85;
      self.br_rate           = 85;
      self.register_pool     = 16;
      self.ring_out_rate     = 70;
      self.ring_foreign_rate = 15;
      self.stream_shuffle    = 1;
      start_stream(STREAM_RANDOM, 85);
      repeat (48) begin
        mask = 4'(random32());
        ring_write(ADDR_FAULT_MASK, {28'b0, mask});
        ring_read(ADDR_FAULT_MASK, value);
        ring_read(8'(random_range(9, 255)), value);
        ring_write(8'(random_range(9, 255)), random32());
        ring_read(ADDR_ID, value);
        core_wait(random_range(50, 250));
        self.iss_rate = random_range(30, 100);
      end
      stop_stream();
      wait_drained();
      self.ring_out_rate     = 100;
      self.ring_foreign_rate = 0;
      ring_wait(10);
      ring_write(ADDR_FAULT_MASK, 32'h0);
      settle_status();
      expect_clean_status();
    endtask

    // =========================================================================
    // Keyed fault clear
    // =========================================================================

    function void follow_flag();
      self.fault_mode = faults.flag ? FAULT_HIGH : FAULT_LOW;
    endfunction

    // A mask write never lowers the flag
    task mask_write(logic [3:0] mask);
      if (!faults.flag) self.fault_mode = FAULT_ANY;
      ring_write(ADDR_FAULT_MASK, {28'b0, mask});
      settle_status();
      faults.mask = mask;
      faults.step('0, 0, '0);
      follow_flag();
    endtask

    task clear_write(logic [5:0] select);
      self.fault_mode = FAULT_ANY;
      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, select));
      settle_status();
      faults.step('0, 1, select);
      follow_flag();
    endtask

    task expect_faults(string what);
      logic [31:0] value;

      settle_status();
      if (self.now.fault_flag !== faults.flag)
        fail($sformatf("fault_flag %b %s, model %b", self.now.fault_flag, what, faults.flag));
      expect_register(ADDR_FAULT_STATUS, faults.status(), '1, {"FAULT_STATUS ", what});
      expect_register(ADDR_CORRECTED, faults.corrected_value(), '1, {"CORRECTED ", what});
      ring_read(ADDR_ERROR_LOG, value);
      if (!faults.log_matches(value))
        fail($sformatf("ERROR_LOG %08h %s, model code %0d copy %0d warp %0d count %0d (valid %b)", value, what,
                       faults.log_code, faults.log_copy, faults.log_warp, faults.log_count, faults.log_valid));
    endtask

    // Underflow on the last warp, which the traffic leaves alone
    task raise_stack();
      if (!faults.flag) self.fault_mode = FAULT_ANY;
      send_wait(LAST_WARP, pop_instr());
      core_wait(12);
      faults.step(4'h8, 0, '0);
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      follow_flag();
    endtask

    // Target 4 flips a PC bit of the next instruction in the shadow alone,
    // so only the compare sees it
    task raise_lockstep();
      if (!faults.flag) self.fault_mode = FAULT_ANY;
      ring_write(ADDR_INJECT, inject_word(4, 40, 0, 0, 1));
      settle_status();
      core_wait(80);
      faults.step(4'h1, 0, '0);
      follow_flag();
    endtask

    // One single-bit arm of targets 0 to 3. The traffic takes an instruction
    // word wherever it lands. For the stack SRAM the traffic stops pushing
    // and splitting, so that the last warp's own round trip takes the word.
    task corrected_target(int target);
      int          copy = target % 2;
      int          code = target < 2 ? CODE_CORRECTED_BUFFER : CODE_CORRECTED_STACK;
      int          push_weight;
      int          policy;
      logic [31:0] value;
      int          polls = 0;

      if (target >= 2) begin
        push_weight         = self.weight_push;
        policy              = self.outcome_policy;
        self.weight_push    = 0;
        self.outcome_policy = OUTCOME_UNIFORM;
        core_wait(60);
      end
      ring_write(ADDR_INJECT, inject_word(target, 21 + target, 0, 0, 1));
      faults.correct(copy);
      if (target >= 2) begin
        settle_status();
        stack_round_trip(LAST_WARP, 1);
        self.weight_push    = push_weight;
        self.outcome_policy = policy;
      end
      do begin
        settle_status();
        ring_read(ADDR_CORRECTED, value);
        if (++polls > 60) fail($sformatf("single-bit arm of target %0d not corrected", target));
      end while (value !== faults.corrected_value() && polls < 61);
      faults.log_error(code, copy, -1);
      expect_faults($sformatf("after a single-bit error of target %0d", target));
    endtask

    // Stack category from the .pop's packet to the flag
    task calibrate_stack();
      self.fault_mode      = FAULT_ANY;
      self.fault_rise_edge = -1;
      send_wait(LAST_WARP, pop_instr());
      wait_fault(100);
      stack_lag = int'(self.fault_rise_edge - model.warps[LAST_WARP].last_issue_edge);
      faults.step(4'h8, 0, '0);
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      follow_flag();
    endtask

    // The control word is sent round continuously, so the edge at which a
    // command acts depends on the ring edge at which the node took it, and
    // repeats with the handshake round. Each probe is a mask write that
    // raises the flag or a clear that lowers it, with the stack category
    // set.
    task calibrate_commands();
      longint ring_edges[$];
      int     lags[$];
      bit     seen[8];
      bit     rising;
      bit     fits;
      int     tag;
      int     polls;

      for (int probe = 0; probe < 20; probe++) begin
        rising = !faults.flag;
        if (!rising) mask_write(4'h8);
        ring_wait(1 + probe % 7);
        self.fault_mode = FAULT_ANY;
        if (rising) tag = ring_post(1, ADDR_FAULT_MASK, 32'h0);
        else tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h0));
        polls = 0;
        while (self.now.fault_flag !== rising) begin
          @(core_fall);
          if (++polls > 400) fail("probe command did not act");
        end
        lags.push_back(int'(self.edge_count - accepted_core_edge[tag]));
        ring_edges.push_back(accepted_ring_edge[tag]);
        if (rising) faults.mask = '0;
        faults.step('0, !rising, '0);
        follow_flag();
        ring_wait(16);
      end

      // Shortest round that explains every lag
      round_length = 0;
      for (int length = 1; length <= 8 && round_length == 0; length++) begin
        fits = 1;
        foreach (seen[phase]) seen[phase] = 0;
        foreach (lags[i]) begin
          seen[ring_edges[i] % length] = 1;
          command_lag[ring_edges[i] % length] = lags[i];
          foreach (lags[j]) if (ring_edges[i] % length == ring_edges[j] % length && lags[i] != lags[j]) fits = 0;
        end
        for (int phase = 0; phase < length; phase++) if (!seen[phase]) fits = 0;
        if (fits) round_length = length;
      end
      if (round_length == 0) fail("command lag does not repeat with any round of up to 8 ring cycles");
    endtask

    function longint predicted_action(longint ring_edge, longint core_edge);
      return core_edge + command_lag[ring_edge % round_length];
    endfunction

    // Flag after every edge of a window against the model, with the stack
    // category raised at raise_edge by the primary and two cycles later by
    // the shadow, and one clear (with a new mask) at act_edge
    function void replay_window(longint first, longint last, longint raise_edge, longint act_edge,
                                logic [5:0] select, logic [3:0] mask, string what);
      logic [3:0] raise;

      if (flag_history[first % 1024] != faults.flag)
        fail($sformatf("fault_flag %b before %s, model %b", flag_history[first % 1024], what, faults.flag));
      for (longint edge_number = first + 1; edge_number <= last; edge_number++) begin
        raise = edge_number == raise_edge || edge_number == raise_edge + 2 ? 4'h8 : 4'h0;
        if (edge_number == act_edge) faults.mask = mask;
        faults.step(raise, edge_number == act_edge, select);
        if (flag_history[edge_number % 1024] != faults.flag)
          fail($sformatf("fault_flag %b after edge %0d in %s, model %b (clear at %0d, stack raised at %0d)",
                         flag_history[edge_number % 1024], edge_number, what, faults.flag, act_edge,
                         raise_edge));
      end
    endfunction

    // A clear of the stack category at offset cycles after the primary's
    // raise of it. With the category masked, the lockstep category holds the
    // flag and is cleared too, so the flag shows the clear.
    task same_cycle_case(bit masked, int offset, output bit hit);
      logic [5:0]  select = masked ? 6'h09 : 6'h08;
      logic [31:0] value;
      longint      ring_edge;
      longint      act_edge;
      longint      send_edge;
      longint      raise_edge;
      longint      issued;
      int          tag;

      if (masked) raise_lockstep();
      @(ring_fall);
      ring_edge = self.ring_edge_count + 2;
      act_edge  = predicted_action(ring_edge, self.ring_core_edge + 16);
      send_edge = act_edge - offset - stack_lag - 8;
      if (send_edge <= self.edge_count) fail("no time to place the .pop before the clear");
      issued = model.warps[LAST_WARP].last_issue_edge;
      tag    = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, select));
      while (self.edge_count < send_edge) @(core_fall);
      self.fault_mode = FAULT_ANY;
      send(LAST_WARP, pop_instr());
      ring_collect(tag, ADDR_FAULT_CLEAR, value);
      if (accepted_ring_edge[tag] != ring_edge) fail("clear not taken at the planned ring edge");
      while (model.warps[LAST_WARP].last_issue_edge == issued) core_wait(1);
      raise_edge = model.warps[LAST_WARP].last_issue_edge + stack_lag;
      while (self.edge_count < act_edge + 8 || self.edge_count < raise_edge + 10) core_wait(1);

      hit = raise_edge + offset == act_edge;
      replay_window((raise_edge < act_edge ? raise_edge : act_edge) - 4,
                    (raise_edge + 2 > act_edge ? raise_edge + 2 : act_edge) + 6, raise_edge, act_edge, select,
                    faults.mask, $sformatf("a clear %0d cycles after a stack raise", act_edge - raise_edge));
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      follow_flag();
      expect_faults($sformatf("after a clear %0d cycles after a stack raise", act_edge - raise_edge));
      if (faults.categories[3]) clear_write(6'h08);
    endtask

    // Requests taken at consecutive ring edges of one handshake round, so
    // that they act together at act_edge
    task post_in_round(int count, logic [7:0] addresses[2], logic [31:0] data[2], output longint act_edge);
      longint ring_edge;
      int     tags[2];
      int     polls = 0;

      do begin
        @(ring_fall);
        ring_edge = self.ring_edge_count + 2;
        if (++polls > 20) fail("no ring phase places the requests in one round");
      end while (command_lag[ring_edge % round_length] != command_lag[(ring_edge + count - 1) % round_length]
                 + 8 * (count - 1));
      act_edge = predicted_action(ring_edge, self.ring_core_edge + 16);
      for (int i = 0; i < count; i++) tags[i] = ring_post(1, addresses[i], data[i]);
      self.fault_mode = FAULT_ANY;
      for (int i = 0; i < count; i++) begin
        ring_collect(tags[i], addresses[i], data[i]);
        if (accepted_ring_edge[tags[i]] != ring_edge + i) fail("merged requests not taken back to back");
      end
      while (self.edge_count < act_edge + 8) core_wait(1);
    endtask

    task merge_case(logic [7:0] addresses[2], logic [31:0] data[2], logic [5:0] select, logic [3:0] mask,
                    string what);
      longint act_edge;

      post_in_round(2, addresses, data, act_edge);
      replay_window(act_edge - 6, act_edge + 6, -10, act_edge, select, mask, what);
      follow_flag();
      expect_faults({"after ", what});
    endtask

    // Writes to FAULT_CLEAR that must not act, and clears for other nodes
    task rejected_clears();
      logic [31:0] good = clear_data(RING_NODE, 6'h3F);
      logic [31:0] value;
      int          tags[$];

      for (int position = 16; position < 32; position++) tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good ^ (1 << position)));
      for (int position = 8; position < 12; position++) tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good ^ (1 << position)));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, 32'h0000_000F));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, 32'h0000_003F));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, {16'h0000, 4'h0, RING_NODE, 8'h3F}));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, '1));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good, RING_NODE ^ 4'h1));
      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE ^ 4'h8, 6'h3F), RING_NODE ^ 4'h8));
      foreach (tags[i]) ring_collect(tags[i], ADDR_FAULT_CLEAR, value);
      ring_wait(20);
      expect_register(ADDR_FAULT_CLEAR, '0, '1, "FAULT_CLEAR, write-only");
      expect_faults("after rejected clears");
    endtask

    // Ring reset alone, with a clear taken just after a word was sent, so
    // that it is still pending when the reset arrives
    task ring_reset_case();
      longint ring_edge;
      int     latest = 0;
      int     tag;
      int     polls = 0;

      if (round_length < 3) fail("handshake round too short to hold a clear pending into a ring reset");
      for (int phase = 1; phase < round_length; phase++)
        if (command_lag[phase] > command_lag[latest]) latest = phase;
      do begin
        @(ring_fall);
        ring_edge = self.ring_edge_count + 2;
        if (++polls > 20) fail("no ring phase found for the pending clear");
      end while (ring_edge % round_length != latest);
      tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
      @(ring_fall);
      self.ring_reset_pin = 0;
      self.fault_mode     = FAULT_ANY;
      ring_wait(6);
      if (!ring_done[tag] || ring_lost[tag]) fail("clear before the ring reset not answered");
      if (accepted_ring_edge[tag] != ring_edge) fail("clear before the ring reset not taken at the planned edge");
      ring_done.delete(tag);
      ring_lost.delete(tag);
      ring_result.delete(tag);
      self.ring_reset_pin = 1;
      ring_wait(4);
      expect_register(ADDR_FAULT_MASK, '0, '1, "FAULT_MASK after ring reset");
      faults.mask = '0;
      faults.step('0, 0, '0);
      follow_flag();
      expect_faults("after a ring reset with a clear pending");
    endtask

    // Core reset alone in traffic, with a clear taken two ring cycles after
    // it, which must be dropped. The stack category is raised before that
    // clear could act.
    task core_reset_case();
      int          tag;
      logic [31:0] value;

      self.fault_mode = FAULT_ANY;
      @(core_fall);
      self.core_reset_pin = 0;
      core_wait(int'(4.0 * RING_PERIOD / self.core_period_ns));
      send(LAST_WARP, pop_instr());
      self.command_delays.delete();
      @(core_fall);
      self.core_reset_pin = 1;
      @(ring_fall);
      tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
      ring_collect(tag, ADDR_FAULT_CLEAR, value);
      if (self.command_delays.size() != 1 || self.command_delays[0] <= 0.0
          || self.command_delays[0] > 4.0 * RING_PERIOD)
        fail("clear after the core reset not taken within four ring cycles");
      wait_directed();
      core_wait(40);
      faults.step(4'h8, 0, '0);
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      follow_flag();
      expect_register(ADDR_FAULT_MASK, {28'b0, faults.mask}, '1, "FAULT_MASK after core reset");
      expect_faults("after a core reset and a dropped clear");
    endtask

    // A clear of the stack category taken offset ring edges after the core
    // reset pin rises, then a clear of lockstep alone gap ring cycles later.
    // Where the first is dropped the stack category, raised by a .pop queued
    // in the reset, must stay set.
    task drop_window_case(int offset, int gap);
      logic [5:0]  selects[2] = '{6'h08, 6'h01};
      longint      edges[2];
      int          tags[2];
      bit          dropped[2];
      real         ring_rise;
      real         lead;
      longint      acting = -1;
      logic [31:0] value;

      self.fault_mode = FAULT_ANY;
      @(core_fall);
      self.core_reset_pin = 0;
      core_wait(int'(4.0 * RING_PERIOD / self.core_period_ns));
      send(LAST_WARP, pop_instr());
      self.command_delays.delete();

      // The synchronizer makes the node drop a clear taken up to about 4.25
      // ring cycles after the rise. The pin is released between half a ring
      // cycle and half a ring cycle plus one core period ahead of a ring
      // edge, so that no clear is taken 4.0 to 4.5 ring cycles after the
      // rise, where either outcome is legal.
      @(ring_fall);
      ring_rise = $realtime + RING_PERIOD / 2.0;
      do begin
        @(core_fall);
        lead = ring_rise - ($realtime + self.core_period_ns / 2.0);
        lead -= RING_PERIOD * $floor(lead / RING_PERIOD);
      end while (lead < 0.5 * RING_PERIOD || lead >= 0.5 * RING_PERIOD + self.core_period_ns);
      self.core_reset_pin  = 1;
      self.fault_rise_edge = -1;

      // Edge offset 0 is the first ring edge after the rise
      edges[0] = self.ring_edge_count + 1 + offset;
      edges[1] = edges[0] + gap;
      foreach (tags[i]) begin
        while (self.ring_edge_count < edges[i] - 2) @(ring_fall);
        if (self.ring_edge_count != edges[i] - 2) fail("clear after the core reset posted too late");
        tags[i] = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, selects[i]));
      end
      foreach (tags[i]) begin
        ring_collect(tags[i], ADDR_FAULT_CLEAR, value);
        if (accepted_ring_edge[tags[i]] != edges[i]) fail("clear after the core reset not taken at the planned edge");
      end
      if (self.command_delays.size() != 2) fail("clears after the core reset not seen by the bench");
      foreach (dropped[i]) begin
        if (self.command_delays[i] > 4.0 * RING_PERIOD && self.command_delays[i] < 4.5 * RING_PERIOD)
          fail($sformatf("clear taken %0.2f ring cycles after the core reset, inside the synchronizer margin",
                         self.command_delays[i] / RING_PERIOD));
        dropped[i] = self.command_delays[i] <= 4.0 * RING_PERIOD;
        if (!dropped[i] && acting < 0) acting = accepted_core_edge[tags[i]];
      end
      wait_directed();
      ring_wait(20);

      // The raise must come before the first clear that acts is taken
      if (self.fault_rise_edge < 0) fail("stack category not raised after the core reset");
      if (acting >= 0 && self.fault_rise_edge >= acting)
        fail($sformatf("stack category raised at edge %0d, not before the clear taken at edge %0d",
                       self.fault_rise_edge, acting));
      faults.step(4'h8, 0, '0);
      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
      foreach (dropped[i]) if (!dropped[i]) faults.step('0, 1, selects[i]);
      expect_faults($sformatf("after clears taken %0.2f and %0.2f ring cycles after a core reset",
                              self.command_delays[0] / RING_PERIOD, self.command_delays[1] / RING_PERIOD));
      follow_flag();
    endtask

    task test_fault_clear();
      logic [7:0]  addresses[2];
      logic [31:0] data[2];
      bit          hit;
      int          hits;
      int          refusals;

      test_fault();
      unwind_stacks();
      faults.reset();
      faults.mask = '0;

      // Traffic on every warp but the last
      self.iss_mode       = ISS_HIGH;
      self.release_min    = 1;
      self.release_max    = 20;
      self.stream_shuffle = 1;
      start_stream(STREAM_RANDOM, 60);
      stream_warp[LAST_WARP] = 0;
      core_wait(200);

      calibrate_stack();
      calibrate_commands();
      clear_write(6'h08);
      expect_faults("after calibration");

      // Clear and raise in one cycle, and one or two cycles apart
      for (int masked = 1; masked >= 0; masked--) begin
        if (masked) mask_write(4'h8);
        else mask_write(4'h0);
        for (int offset = -1; offset <= 3; offset++) begin
          hits = 0;
          for (int attempt = 0; attempt < 8 && hits == 0; attempt++) begin
            same_cycle_case(masked, offset, hit);
            hits += hit;
          end
          if (hits == 0) fail($sformatf("clear never placed %0d cycles after a stack raise", offset));
        end
      end

      // Mask writes and clears merged in one round
      raise_stack();
      raise_lockstep();
      addresses[0] = ADDR_FAULT_MASK;
      addresses[1] = ADDR_FAULT_CLEAR;
      data[0]      = 32'h8;
      data[1]      = clear_data(RING_NODE, 6'h01);
      merge_case(addresses, data, 6'h01, 4'h8, "a mask of the stack category merged with a clear of lockstep");
      data[0]      = 32'h0;
      data[1]      = clear_data(RING_NODE, 6'h08);
      merge_case(addresses, data, 6'h08, 4'h0, "an unmask merged with a clear of the stack category");
      raise_stack();
      raise_lockstep();
      addresses[0] = ADDR_FAULT_CLEAR;
      data[0]      = clear_data(RING_NODE, 6'h01);
      data[1]      = clear_data(RING_NODE, 6'h08);
      merge_case(addresses, data, 6'h09, 4'h0, "two merged clears");

      // Read, a new raise, then a clear of what was read
      raise_lockstep();
      expect_faults("with lockstep raised");
      raise_stack();
      clear_write(6'h01);
      expect_faults("after a clear of the category read before a stack raise");
      clear_write(6'h08);

      // Every injection target in traffic, each followed by a selective clear
      corrected_target(0);
      clear_write(6'h20);
      expect_faults("after a clear of the corrected counts alone");
      corrected_target(1);
      clear_write(6'h10);
      expect_faults("after a clear of the error log alone");
      raise_stack();
      corrected_target(2);
      clear_write(6'h0F);
      expect_faults("after a clear of the categories alone");
      raise_stack();
      corrected_target(3);
      clear_write(6'h30);
      expect_faults("after a clear of the log and counts");
      raise_lockstep();
      expect_faults("after target 4");
      clear_write(6'h01);
      expect_faults("after a clear of lockstep alone");

      // Nothing acts but a keyed clear for this node
      raise_lockstep();
      corrected_target(0);
      rejected_clears();
      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h01) | 32'h0000_F0C0);
      settle_status();
      faults.step('0, 1, 6'h01);
      follow_flag();
      expect_faults("after a clear with its unused bits set");

      // Ring reset with the stack category masked
      mask_write(4'h8);
      ring_reset_case();
      clear_write(6'h08);

      // Core reset with every kind of state set. From here on the traffic
      // never diverges, so that memory BIST finds the block idle.
      self.weight_push    = 0;
      self.weight_pop     = 0;
      self.outcome_policy = OUTCOME_UNIFORM;
      mask_write(4'h8);
      raise_stack();
      raise_lockstep();
      corrected_target(1);
      core_reset_case();
      clear_write(6'h08);
      mask_write(4'h0);

      // Back-to-back clears across the end of the drop window
      for (int offset = 2; offset <= 5; offset++)
        for (int gap = 1; gap <= 2; gap++) drop_window_case(offset, gap);

      // Memory BIST requested in traffic with faults pending, and one
      // category cleared while it runs
      raise_stack();
      raise_lockstep();
      refusals = self.bist_refusals;
      bist_request();
      while (self.bist_state != BIST_RUN) begin
        core_wait(1);
        if (self.bist_refusals != refusals) fail("memory BIST with faults pending refused");
      end
      clear_write(6'h01);
      wait_bist_end(40000);
      settle_status();
      expect_register(ADDR_BIST_STATUS, 32'h1A, '1, "BIST_STATUS after memory BIST with faults pending");
      expect_faults("after memory BIST");
      clear_write(6'h08);

      // Target 5 on a quiet block raises both uncorrectable categories. The
      // dropped instruction leaves the copies' accounting undefined, so a
      // core reset follows.
      stop_stream();
      wait_drained();
      ring_write(ADDR_INJECT, inject_word(5, 1, 0, 0, 1));
      settle_status();
      self.compare_on = 0;
      self.fault_mode = FAULT_ANY;
      send(4, plain_instr());
      wait_directed();
      wait_fault(200);
      core_wait(40);
      faults.step(4'h6, 0, '0);
      faults.log_error(CODE_INPUT_PARITY, 0, 4 ^ 2);
      faults.log_error(CODE_INPUT_PARITY, 1, 4 ^ 2);
      follow_flag();
      expect_faults("after target 5");
      clear_write(6'h02);
      expect_faults("after a clear of the primary's uncorrectable category");
      clear_write(6'h14);
      expect_faults("after a clear of the shadow's category and the log");
      core_reset(6);
      self.compare_on = 1;
      follow_flag();

      // Traffic to the end
      start_stream(STREAM_RANDOM, 60);
      self.iss_mode = ISS_RANDOM;
      self.iss_rate = 80;
      core_wait(600);
      stop_stream();
      wait_drained();
      fault_clear();
      expect_faults("at the end");
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================

    function new(string name, int unsigned run_seed, real period_ns);
      self           = this;
      model          = new();
      faults         = new();
      test_name      = name;
      trace          = $test$plusargs("trace");
      seed           = run_seed;
      core_period_ns = period_ns;
      random_state   = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'h0000_0100_0000_01B3);
      if (random_state == 0) random_state = 1;
      foreach (stream_warp[w]) begin
        stream_warp[w]       = 0;
        next_instr[w]        = '0;
        next_valid[w]        = 0;
        wait_branch[w]       = 0;
        wait_pop[w]          = 0;
        stream_count[w]      = 0;
        accepted[w]          = 0;
        transferred[w]       = 0;
        last_capture_edge[w] = -1;
        last_release_edge[w] = -1;
        hold_outcome[w]      = 0;
        taken_override[w]    = '0;
        taken_override_on[w] = 0;
        for (int number = 0; number < 64; number++) hold_release[w][number] = 0;
      end
      v          = '0;
      now        = '0;
      drive      = '0;
      rv         = '0;
      ring_now   = '0;
      ring_drive = '0;
    endfunction

    // A run may chain tests, separated by colons, after one power-on, so that
    // the bench stays within its limit of twelve runs.
    task run_test(string name);
      case (name)
        "virus":        test_virus();
        "latency":      test_latency();
        "fault":        test_fault();
        "fault_clear":  test_fault_clear();
        "ecc":          test_ecc();
        "diverge":      test_diverge();
        "stack_limits": test_stack_limits();
        "hazards":      test_hazards();
        "backpressure": test_backpressure();
        "core_reset":   test_core_reset();
        "core_reset_mask": test_core_reset_mask();
        "ring_reset":   test_ring_reset();
        "ring_status":  test_ring_status();
        "bist":         test_bist();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task run();
      int first;
      $display("test %s seed %0d core period %0.3f ns", self.test_name, self.seed, self.core_period_ns);
      power_on();
      first = 0;
      for (int i = 0; i <= self.test_name.len(); i++) begin
        if (i == self.test_name.len() || self.test_name[i] == ":") begin
          run_test(self.test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      core_wait(10);
      if (!self.failed) begin
        $display("packets %0d, ring flits passed %0d, core edges %0d", self.east_transfers, self.ring_passed,
                 self.edge_count);
        $display("BENCH PASS");
      end
    endtask

  endclass

endpackage
