// -----------------------------------------------------------------------------
// gavial_model.sv    Reference model of the Gavial-DCLS scheduler
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package gavial_model_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int NUM_WARPS    = 20;
  localparam int WARP_BITS    = $clog2(NUM_WARPS);
  localparam int BUFFER_DEPTH = 64 / ((NUM_WARPS + 3) / 4);
  localparam int STACK_LEVELS = 1 + 256 / NUM_WARPS;
  localparam int SLOTS        = 4;

  // ===========================================================================
  // Error codes
  // ===========================================================================

  localparam int CODE_CORRECTED_BUFFER     = 1;
  localparam int CODE_CORRECTED_STACK      = 2;
  localparam int CODE_UNCORRECTABLE_BUFFER = 3;
  localparam int CODE_UNCORRECTABLE_STACK  = 4;
  localparam int CODE_INPUT_PARITY         = 5;
  localparam int CODE_OVERFLOW             = 6;
  localparam int CODE_UNDERFLOW            = 7;
  localparam int CODE_WARP_RANGE           = 8;
  localparam int CODE_STRAY_RELEASE        = 9;
  localparam int CODE_STRAY_OUTCOME        = 10;
  localparam int CODE_BIST_REFUSED         = 11;

  // ===========================================================================
  // Records
  // ===========================================================================

  typedef struct packed {
    logic [WARP_BITS-1:0] warp;
    logic [55:0]          instr;
    logic [31:0]          mask;
    logic                 redirect;
    logic [23:0]          redirect_pc;
  } packet_t;

  typedef struct packed {
    logic [23:0] pc;
    logic [31:0] mask;
  } level_t;

  typedef struct {
    int code;
    int warp;
  } error_t;

  // ===========================================================================
  // Instruction fields
  // ===========================================================================

  function automatic bit is_pop(logic [55:0] instr);
    return instr[25];
  endfunction

  function automatic bit is_push(logic [55:0] instr);
    return !instr[25] && instr[26];
  endfunction

  function automatic bit is_stack_op(logic [55:0] instr);
    return instr[25] || instr[26];
  endfunction

  function automatic bit is_branch(logic [55:0] instr);
    return !is_stack_op(instr) && instr[27];
  endfunction

  function automatic bit writes_register(logic [55:0] instr);
    return !is_stack_op(instr) && instr[31];
  endfunction

  function automatic bit reads_source(logic [55:0] instr, int index);
    return !is_stack_op(instr) && instr[30 - index];
  endfunction

  function automatic int destination(logic [55:0] instr);
    return int'(instr[23:18]);
  endfunction

  function automatic int source(logic [55:0] instr, int index);
    case (index)
      0:       return int'(instr[17:12]);
      1:       return int'(instr[11:6]);
      default: return int'(instr[5:0]);
    endcase
  endfunction

  // Field order follows the instruction table, high bits first
  function automatic logic [55:0] make_instr(logic [23:0] pc, bit wr, bit rd0, bit rd1, bit rd2,
                                             bit br, bit push, bit pop, bit spare,
                                             int dst, int src0, int src1, int src2);
    logic [55:0] instr;
    instr[55:32] = pc;
    instr[31:24] = {wr, rd0, rd1, rd2, br, push, pop, spare};
    instr[23:18] = 6'(dst);
    instr[17:12] = 6'(src0);
    instr[11:6]  = 6'(src1);
    instr[5:0]   = 6'(src2);
    return instr;
  endfunction

  function automatic logic [55:0] make_push(logic [23:0] pc, logic [23:0] reconvergence, logic [7:0] noise);
    logic [55:0] instr;
    instr[55:32] = pc;
    instr[31:24] = (noise & 8'b1111_1001) | 8'b0000_0100;
    instr[23:0]  = reconvergence;
    return instr;
  endfunction

  function automatic logic [55:0] make_pop(logic [23:0] pc, logic [23:0] low, logic [7:0] noise);
    logic [55:0] instr;
    instr[55:32] = pc;
    instr[31:24] = noise | 8'b0000_0010;
    instr[23:0]  = low;
    return instr;
  endfunction

  function automatic string describe(packet_t packet);
    return $sformatf("warp %0d instr %014h mask %08h redirect %0d pc %06h", packet.warp, packet.instr,
                     packet.mask, packet.redirect, packet.redirect_pc);
  endfunction

  // ===========================================================================
  // Fault registers
  // ===========================================================================

  localparam logic [15:0] CLEAR_KEY       = 16'hC1EA;
  localparam int          CLEAR_LOG       = 4;
  localparam int          CLEAR_CORRECTED = 5;

  // FAULT_CLEAR data: [3:0] categories, [4] log, [5] corrected counts,
  // [11:8] node, [31:16] key
  function automatic logic [31:0] clear_data(logic [3:0] node, logic [5:0] select);
    return {CLEAR_KEY, 4'b0, node, 2'b0, select};
  endfunction

  function automatic bit clear_accepted(logic [31:0] data, logic [3:0] node);
    return data[31:16] == CLEAR_KEY && data[11:8] == node;
  endfunction

  // Categories, flag, error log and corrected counts as the core holds them.
  // The mask is the one the core sees, which lags FAULT_MASK by the
  // handshake.
  class gavial_faults;
    logic [3:0] categories;
    bit         flag;
    logic [3:0] mask;
    bit         log_valid;
    int         log_code;
    int         log_copy;
    int         log_warp;
    int         log_count;
    int         corrected[2];

    function new();
      mask = '0;
      reset();
    endfunction

    function void reset();
      categories   = '0;
      flag         = 0;
      clear_log();
      corrected[0] = 0;
      corrected[1] = 0;
    endfunction

    function void clear_log();
      log_valid = 0;
      log_code  = 0;
      log_copy  = 0;
      log_warp  = 0;
      log_count = 0;
    endfunction

    // One core edge, with the raise and the accepted clear of the cycle
    // before it. Errors logged at the same edge are entered afterwards.
    function void step(logic [3:0] raise, bit clear, logic [5:0] select);
      logic [5:0] cleared    = clear ? select : 6'b0;
      logic [3:0] next       = (categories & ~cleared[3:0]) | raise;

      flag       = (flag && !clear) || (next & ~mask) != 0;
      categories = next;
      if (cleared[CLEAR_LOG]) clear_log();
      if (cleared[CLEAR_CORRECTED]) begin
        corrected[0] = 0;
        corrected[1] = 0;
      end
    endfunction

    // Warp -1 stands for a warp that the bench does not know
    function void log_error(int code, int copy, int warp);
      if (!log_valid) begin
        log_valid = 1;
        log_code  = code;
        log_copy  = copy;
        log_warp  = warp;
      end
      if (log_count < 16'hFFFF) log_count++;
    endfunction

    function void correct(int copy);
      if (corrected[copy] < 16'hFFFF) corrected[copy]++;
    endfunction

    function logic [31:0] status();
      return {23'b0, flag, 4'b0, categories};
    endfunction

    function logic [31:0] corrected_value();
      return {16'(corrected[1]), 16'(corrected[0])};
    endfunction

    // ERROR_LOG against the model, with an unknown warp taken as any
    function bit log_matches(logic [31:0] value);
      if (!log_valid) return value == '0;
      return value[0] && int'(value[4:1]) == log_code && int'(value[5]) == log_copy && value[15:11] == '0
             && (log_warp < 0 || int'(value[10:6]) == log_warp) && int'(value[31:16]) == log_count;
    endfunction
  endclass

  // ===========================================================================
  // One warp
  // ===========================================================================

  class gavial_warp;
    logic [55:0] sent_instr[$];
    longint      sent_edge[$];
    logic [31:0] active;
    level_t      levels[$];
    int          slot_register[$];
    longint      slot_release_edge[$];
    bit          wait_outcome;
    longint      last_issue_edge;
    longint      last_latency;

    function new();
      clear();
    endfunction

    function void clear();
      sent_instr.delete();
      sent_edge.delete();
      levels.delete();
      slot_register.delete();
      slot_release_edge.delete();
      active          = '1;
      wait_outcome    = 0;
      last_issue_edge = -1;
      last_latency    = -1;
    endfunction

    function int depth();
      return levels.size();
    endfunction

    // A slot freed at edge k is seen by a grant at edge k+1, so by a packet
    // that first appears after edge k+2.
    function bit slot_live(int index, longint cycle);
      return slot_release_edge[index] < 0 || slot_release_edge[index] + 2 > cycle;
    endfunction

    function int live_slots(longint cycle);
      int count = 0;
      foreach (slot_register[i]) if (slot_live(i, cycle)) count++;
      return count;
    endfunction

    function bit register_live(int number, longint cycle);
      foreach (slot_register[i]) if (slot_register[i] == number && slot_live(i, cycle)) return 1;
      return 0;
    endfunction

    function int outstanding_writes();
      int count = 0;
      foreach (slot_release_edge[i]) if (slot_release_edge[i] < 0) count++;
      return count;
    endfunction

    function int queued_pushes();
      int count = 0;
      foreach (sent_instr[i]) if (is_push(sent_instr[i])) count++;
      return count;
    endfunction

    function void purge(longint cycle);
      for (int i = slot_register.size() - 1; i >= 0; i--) begin
        if (!slot_live(i, cycle)) begin
          slot_register.delete(i);
          slot_release_edge.delete(i);
        end
      end
    endfunction
  endclass

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  class gavial_model;
    gavial_warp warps[NUM_WARPS];
    error_t     errors[$];
    bit         stack_fault;
    string      message;

    function new();
      foreach (warps[w]) warps[w] = new();
      reset();
    endfunction

    function void reset();
      foreach (warps[w]) warps[w].clear();
      errors.delete();
      stack_fault = 0;
      message     = "";
    endfunction

    function void log_error(int code, int warp);
      error_t entry;
      entry.code = code;
      entry.warp = warp;
      errors.push_back(entry);
    endfunction

    // Queue methods and element stores go through a local handle. Verilator
    // applies them to a copy when the handle comes from a bounds-checked
    // index into warps[], which is every size but a power of two.
    function void accept_instr(int warp, logic [55:0] instr, longint cycle);
      gavial_warp state = warps[warp];
      state.sent_instr.push_back(instr);
      state.sent_edge.push_back(cycle);
    endfunction

    // Checks one packet at the edge after which it first stood on the east
    // edge, and applies it to the warp.
    function bit check_packet(packet_t packet, longint cycle);
      gavial_warp  warp;
      logic [55:0] instr;
      longint      captured;
      packet_t     expected;
      level_t      top;

      if (int'(packet.warp) >= NUM_WARPS) begin
        message = $sformatf("packet for warp %0d out of range", packet.warp);
        return 0;
      end
      warp = warps[packet.warp];
      if (warp.sent_instr.size() == 0) begin
        message = $sformatf("packet with nothing outstanding: %s", describe(packet));
        return 0;
      end
      instr    = warp.sent_instr.pop_front();
      captured = warp.sent_edge.pop_front();
      warp.last_issue_edge = cycle;
      warp.last_latency    = cycle - captured;

      if (warp.wait_outcome) begin
        message = $sformatf("warp %0d issued while its branch outcome is outstanding", packet.warp);
        return 0;
      end

      // Scoreboard legality
      if (!is_stack_op(instr)) begin
        for (int index = 0; index < 3; index++) begin
          if (reads_source(instr, index) && warp.register_live(source(instr, index), cycle)) begin
            message = $sformatf("warp %0d read r%0d before its release was seen (edge %0d)",
                                packet.warp, source(instr, index), cycle);
            return 0;
          end
        end
        if (writes_register(instr)) begin
          if (warp.register_live(destination(instr), cycle)) begin
            message = $sformatf("warp %0d wrote r%0d before its release was seen (edge %0d)",
                                packet.warp, destination(instr), cycle);
            return 0;
          end
          if (warp.live_slots(cycle) >= SLOTS) begin
            message = $sformatf("warp %0d issued a write with all %0d slots taken (edge %0d)",
                                packet.warp, SLOTS, cycle);
            return 0;
          end
        end
      end
      warp.purge(cycle);

      // Expected packet and stack effect
      expected.warp        = packet.warp;
      expected.instr       = instr;
      expected.mask        = warp.active;
      expected.redirect    = 0;
      expected.redirect_pc = '0;
      if (is_pop(instr)) begin
        if (warp.depth() > 0) begin
          top = warp.levels.pop_back();
          expected.redirect    = 1;
          expected.redirect_pc = top.pc;
          warp.active          = top.mask;
        end else begin
          log_error(CODE_UNDERFLOW, int'(packet.warp));
          stack_fault = 1;
        end
      end else if (is_push(instr)) begin
        if (warp.depth() >= STACK_LEVELS) begin
          log_error(CODE_OVERFLOW, int'(packet.warp));
          stack_fault = 1;
        end else begin
          top.pc   = instr[23:0];
          top.mask = warp.active;
          warp.levels.push_back(top);
        end
      end else begin
        if (is_branch(instr)) warp.wait_outcome = 1;
        if (writes_register(instr)) begin
          warp.slot_register.push_back(destination(instr));
          warp.slot_release_edge.push_back(-1);
        end
      end

      if (packet !== expected) begin
        message = $sformatf("packet mismatch: got %s, expected %s", describe(packet), describe(expected));
        return 0;
      end
      return 1;
    endfunction

    // Returns 0 for a release that matches no outstanding write
    function bit accept_release(int warp, int number, longint cycle);
      gavial_warp state = warps[warp];
      foreach (state.slot_register[i]) begin
        if (state.slot_register[i] == number && state.slot_release_edge[i] < 0) begin
          state.slot_release_edge[i] = cycle;
          return 1;
        end
      end
      log_error(CODE_STRAY_RELEASE, warp);
      return 0;
    endfunction

    // Returns 0 for an outcome to a warp that waits for none
    function bit accept_outcome(int warp, logic [31:0] taken, logic [23:0] fallthrough);
      gavial_warp  state = warps[warp];
      logic [31:0] active;
      level_t      level;

      if (!state.wait_outcome) begin
        log_error(CODE_STRAY_OUTCOME, warp);
        return 0;
      end
      state.wait_outcome = 0;
      active = state.active;
      if ((taken & active) == 0 || (taken & active) == active) return 1;
      if (state.depth() >= STACK_LEVELS) begin
        log_error(CODE_OVERFLOW, warp);
        stack_fault = 1;
        return 1;
      end
      level.pc   = fallthrough;
      level.mask = active & ~taken;
      state.levels.push_back(level);
      state.active = active & taken;
      return 1;
    endfunction

    // ==========================================================================
    // Queries
    // ==========================================================================

    function int outstanding(int warp);
      return warps[warp].sent_instr.size();
    endfunction

    function int outstanding_total();
      int total = 0;
      foreach (warps[w]) total += warps[w].sent_instr.size();
      return total;
    endfunction

    // Stack depth once every instruction already sent has issued
    function int future_depth(int warp);
      return warps[warp].depth() + warps[warp].queued_pushes();
    endfunction

    // Idle in the sense of the memory BIST entry condition
    function bit idle();
      foreach (warps[w]) begin
        if (warps[w].sent_instr.size() != 0) return 0;
        if (warps[w].outstanding_writes() != 0) return 0;
        if (warps[w].depth() != 0 || warps[w].active != '1) return 0;
        if (warps[w].wait_outcome) return 0;
      end
      return 1;
    endfunction

    function int count_code(int code);
      int count = 0;
      foreach (errors[i]) if (errors[i].code == code) count++;
      return count;
    endfunction
  endclass

endpackage
