--- a/model/gavial_model.sv
+++ b/model/gavial_model.sv
@@ -130,6 +130,105 @@
   endfunction
 
   // ===========================================================================
+  // Fault registers
+  // ===========================================================================
+
+  localparam logic [15:0] CLEAR_KEY       = 16'hC1EA;
+  localparam int          CLEAR_LOG       = 4;
+  localparam int          CLEAR_CORRECTED = 5;
+
+  // FAULT_CLEAR data: [3:0] categories, [4] log, [5] corrected counts,
+  // [11:8] node, [31:16] key
+  function automatic logic [31:0] clear_data(logic [3:0] node, logic [5:0] select);
+    return {CLEAR_KEY, 4'b0, node, 2'b0, select};
+  endfunction
+
+  function automatic bit clear_accepted(logic [31:0] data, logic [3:0] node);
+    return data[31:16] == CLEAR_KEY && data[11:8] == node;
+  endfunction
+
+  // Categories, flag, error log and corrected counts as the core holds them.
+  // The mask is the one the core sees, which lags FAULT_MASK by the
+  // handshake.
+  class gavial_faults;
+    logic [3:0] categories;
+    bit         flag;
+    logic [3:0] mask;
+    bit         log_valid;
+    int         log_code;
+    int         log_copy;
+    int         log_warp;
+    int         log_count;
+    int         corrected[2];
+
+    function new();
+      mask = '0;
+      reset();
+    endfunction
+
+    function void reset();
+      categories   = '0;
+      flag         = 0;
+      clear_log();
+      corrected[0] = 0;
+      corrected[1] = 0;
+    endfunction
+
+    function void clear_log();
+      log_valid = 0;
+      log_code  = 0;
+      log_copy  = 0;
+      log_warp  = 0;
+      log_count = 0;
+    endfunction
+
+    // One core edge, with the raise and the accepted clear of the cycle
+    // before it. Errors logged at the same edge are entered afterwards.
+    function void step(logic [3:0] raise, bit clear, logic [5:0] select);
+      logic [5:0] cleared    = clear ? select : 6'b0;
+      logic [3:0] next       = (categories & ~cleared[3:0]) | raise;
+
+      flag       = (flag && !clear) || (next & ~mask) != 0;
+      categories = next;
+      if (cleared[CLEAR_LOG]) clear_log();
+      if (cleared[CLEAR_CORRECTED]) begin
+        corrected[0] = 0;
+        corrected[1] = 0;
+      end
+    endfunction
+
+    // Warp -1 stands for a warp that the bench does not know
+    function void log_error(int code, int copy, int warp);
+      if (!log_valid) begin
+        log_valid = 1;
+        log_code  = code;
+        log_copy  = copy;
+        log_warp  = warp;
+      end
+      if (log_count < 16'hFFFF) log_count++;
+    endfunction
+
+    function void correct(int copy);
+      if (corrected[copy] < 16'hFFFF) corrected[copy]++;
+    endfunction
+
+    function logic [31:0] status();
+      return {23'b0, flag, 4'b0, categories};
+    endfunction
+
+    function logic [31:0] corrected_value();
+      return {16'(corrected[1]), 16'(corrected[0])};
+    endfunction
+
+    // ERROR_LOG against the model, with an unknown warp taken as any
+    function bit log_matches(logic [31:0] value);
+      if (!log_valid) return value == '0;
+      return value[0] && int'(value[4:1]) == log_code && int'(value[5]) == log_copy && value[15:11] == '0
+             && (log_warp < 0 || int'(value[10:6]) == log_warp) && int'(value[31:16]) == log_count;
+    endfunction
+  endclass
+
+  // ===========================================================================
   // One warp
   // ===========================================================================
 
--- a/tb/gavial_bench_pkg.sv
+++ b/tb/gavial_bench_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [3:0]  RING_NODE   = 4'h9;
   localparam real         RING_PERIOD = 10.0;
   localparam real         RING_PHASE  = 3.7;
-  localparam logic [31:0] ID_VALUE    = {16'h4744, 8'd1, 8'(NUM_WARPS)};
+  localparam logic [31:0] ID_VALUE    = {16'h4744, 8'd2, 8'(NUM_WARPS)};
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_FAULT_MASK   = 8'h01;
@@ -322,6 +322,18 @@
     logic [3:0]    fault_mask_value       = '0;
     logic [15:0]   inject_value           = '0;
     real           command_delays[$];
+    longint        ring_core_edge         = 0;
+    longint        accepted_ring_edge[int];
+    longint        accepted_core_edge[int];
+
+    // Fault registers
+    gavial_faults  faults;
+    bit            flag_last              = 0;
+    longint        clear_window_end       = -1;
+    bit            flag_history[1024];
+    int            stack_lag              = -1;
+    int            round_length           = 0;
+    int            command_lag[8];
 
     // =========================================================================
     // Helpers
@@ -644,6 +656,12 @@
       // The flag register is cleared at the first edge of a core reset
       if (flag_cleared_sample && v.fault_flag !== 1'b0) fail("fault_flag high after the first edge of a core reset");
 
+      // Only an accepted clear or a core reset lowers the flag
+      if (flag_last && v.fault_flag === 1'b0 && core_allowed_sample && core_allowed_last && !flag_cleared_sample
+          && edge_count > clear_window_end)
+        fail("fault_flag fell without an accepted FAULT_CLEAR or a core reset");
+      flag_last = v.fault_flag === 1'b1;
+
       if (v.fault_flag && fault_rise_edge < 0) fault_rise_edge = edge_count - 1;
       if (fault_mode == FAULT_LOW && v.fault_flag !== 1'b0) fail("fault_flag raised");
       if (fault_mode == FAULT_HIGH && v.fault_flag !== 1'b1) fail("fault_flag fell while sticky");
@@ -922,6 +940,7 @@
       v = view;
       edge_count++;
       core_reset_track();
+      flag_history[(edge_count - 1) % 1024] = v.fault_flag === 1'b1;
       if (ring_rise_time >= 0.0) edges_after_ring++;
       if (core_ok && !failed && !checks_paused) begin
         core_check();
@@ -931,6 +950,7 @@
         core_resets_seen++;
         packet_at_reset = v.iss_valid;
         clear_core_state();
+        faults.reset();
       end
       core_drive();
       if (core_reset_pin && !drive.core_rst_n) core_rise_time = $realtime;
@@ -1025,12 +1045,20 @@
         entry.exact    = 1;
         entry.tag      = ring_requests[0].tag;
         entry.accepted = ring_edge_count;
+        if (entry.tag >= 0) begin
+          accepted_ring_edge[entry.tag] = ring_edge_count;
+          accepted_core_edge[entry.tag] = edge_count;
+        end
         if (!flit[45] && flit[43:40] == RING_NODE) begin
           entry.flit[45] = 1;
           if (flit[44]) begin
-            if (flit[39:32] == ADDR_FAULT_CLEAR || flit[39:32] == ADDR_BIST_CTRL && flit[0]
-                || flit[39:32] == ADDR_INJECT && flit[31])
+            if (flit[39:32] == ADDR_FAULT_CLEAR && clear_accepted(flit[31:0], RING_NODE)
+                || flit[39:32] == ADDR_BIST_CTRL && flit[0] || flit[39:32] == ADDR_INJECT && flit[31])
               command_delays.push_back(core_reset_pin ? $realtime - core_rise_time : -1.0);
+
+            // A written value acts in the core within 16 ring cycles
+            if (flit[39:32] == ADDR_FAULT_CLEAR && clear_accepted(flit[31:0], RING_NODE))
+              clear_window_end = edge_count + longint'(17.0 * RING_PERIOD / core_period_ns);
             case (flit[39:32])
               ADDR_FAULT_MASK: fault_mask_value = flit[3:0];
               ADDR_INJECT:     inject_value     = flit[15:0];
@@ -1094,6 +1122,7 @@
     function ring_drive_t ring_edge(ring_view_t view);
       rv = view;
       ring_edge_count++;
+      ring_core_edge = edge_count;
       ring_reset_track();
       if (ring_ok && !failed && !checks_paused) begin
         ring_check();
@@ -1323,8 +1352,9 @@
       self.fault_mode = FAULT_ANY;
       model.errors.delete();
       model.stack_fault = 0;
-      ring_write(ADDR_FAULT_CLEAR, 32'h1);
+      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
       settle_status();
+      faults.step('0, 1, 6'h3F);
       self.fault_mode      = FAULT_LOW;
       self.fault_rise_edge = -1;
     endtask
@@ -1609,26 +1639,30 @@
       expect_register(ADDR_FAULT_STATUS, 32'h0, '1, "FAULT_STATUS at the end");
     endtask
 
-    // With its categories raised, the flag follows a mask written later: it
-    // falls when every raised category is masked and rises when the mask is
-    // cleared, and FAULT_STATUS keeps the categories throughout.
+    // With its categories raised, a mask written later never lowers the
+    // flag. A clear that selects nothing lowers it once every raised category
+    // is masked and keeps the categories, and clearing the mask raises the
+    // flag again.
     task mask_flag_case(logic [3:0] raised, logic [3:0] partial);
       logic [31:0] status = {23'b0, 1'b1, 4'b0, raised};
 
-      self.fault_mode = FAULT_ANY;
+      self.fault_mode = FAULT_HIGH;
       ring_write(ADDR_FAULT_MASK, {28'b0, partial});
       settle_status();
-      self.fault_mode = (raised & ~partial) != 0 ? FAULT_HIGH : FAULT_LOW;
       core_wait(10);
-      expect_register(ADDR_FAULT_STATUS, (raised & ~partial) != 0 ? status : {28'b0, raised}, '1,
-                      "FAULT_STATUS with part of the categories masked");
+      expect_register(ADDR_FAULT_STATUS, status, '1, "FAULT_STATUS with part of the categories masked");
 
-      self.fault_mode = FAULT_ANY;
       ring_write(ADDR_FAULT_MASK, {28'b0, raised});
       settle_status();
+      core_wait(10);
+      expect_register(ADDR_FAULT_STATUS, status, '1, "FAULT_STATUS with every raised category masked");
+
+      self.fault_mode = FAULT_ANY;
+      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h0));
+      settle_status();
       self.fault_mode = FAULT_LOW;
       core_wait(10);
-      expect_register(ADDR_FAULT_STATUS, {28'b0, raised}, '1, "FAULT_STATUS with every raised category masked");
+      expect_register(ADDR_FAULT_STATUS, {28'b0, raised}, '1, "FAULT_STATUS after a clear of no category");
 
       self.fault_mode = FAULT_ANY;
       ring_write(ADDR_FAULT_MASK, 32'h0);
@@ -2310,7 +2344,7 @@
       @(ring_fall);
       tags[0] = ring_post(1, ADDR_BIST_CTRL, 32'h1);
       tags[1] = ring_post(1, ADDR_INJECT, inject_word(0, 33, 0, 0, 1));
-      tags[2] = ring_post(1, ADDR_FAULT_CLEAR, 32'h1);
+      tags[2] = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
       @(core_fall);
       self.core_reset_pin = 1;
       ring_collect(tags[0], ADDR_BIST_CTRL, value);
@@ -2743,12 +2777,602 @@
     endtask
 
     // =========================================================================
+    // Keyed fault clear
+    // =========================================================================
+
+    function void follow_flag();
+      self.fault_mode = faults.flag ? FAULT_HIGH : FAULT_LOW;
+    endfunction
+
+    // A mask write never lowers the flag
+    task mask_write(logic [3:0] mask);
+      if (!faults.flag) self.fault_mode = FAULT_ANY;
+      ring_write(ADDR_FAULT_MASK, {28'b0, mask});
+      settle_status();
+      faults.mask = mask;
+      faults.step('0, 0, '0);
+      follow_flag();
+    endtask
+
+    task clear_write(logic [5:0] select);
+      self.fault_mode = FAULT_ANY;
+      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, select));
+      settle_status();
+      faults.step('0, 1, select);
+      follow_flag();
+    endtask
+
+    task expect_faults(string what);
+      logic [31:0] value;
+
+      settle_status();
+      if (self.now.fault_flag !== faults.flag)
+        fail($sformatf("fault_flag %b %s, model %b", self.now.fault_flag, what, faults.flag));
+      expect_register(ADDR_FAULT_STATUS, faults.status(), '1, {"FAULT_STATUS ", what});
+      expect_register(ADDR_CORRECTED, faults.corrected_value(), '1, {"CORRECTED ", what});
+      ring_read(ADDR_ERROR_LOG, value);
+      if (!faults.log_matches(value))
+        fail($sformatf("ERROR_LOG %08h %s, model code %0d copy %0d warp %0d count %0d (valid %b)", value, what,
+                       faults.log_code, faults.log_copy, faults.log_warp, faults.log_count, faults.log_valid));
+    endtask
+
+    // Underflow on the last warp, which the traffic leaves alone
+    task raise_stack();
+      if (!faults.flag) self.fault_mode = FAULT_ANY;
+      send_wait(LAST_WARP, pop_instr());
+      core_wait(12);
+      faults.step(4'h8, 0, '0);
+      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
+      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
+      follow_flag();
+    endtask
+
+    // Target 4 flips a PC bit of the next instruction in the shadow alone,
+    // so only the compare sees it
+    task raise_lockstep();
+      if (!faults.flag) self.fault_mode = FAULT_ANY;
+      ring_write(ADDR_INJECT, inject_word(4, 40, 0, 0, 1));
+      settle_status();
+      core_wait(80);
+      faults.step(4'h1, 0, '0);
+      follow_flag();
+    endtask
+
+    // One single-bit arm of targets 0 to 3. The traffic takes an instruction
+    // word wherever it lands. For the stack SRAM the traffic stops pushing
+    // and splitting, so that the last warp's own round trip takes the word.
+    task corrected_target(int target);
+      int          copy = target % 2;
+      int          code = target < 2 ? CODE_CORRECTED_BUFFER : CODE_CORRECTED_STACK;
+      int          push_weight;
+      int          policy;
+      logic [31:0] value;
+      int          polls = 0;
+
+      if (target >= 2) begin
+        push_weight         = self.weight_push;
+        policy              = self.outcome_policy;
+        self.weight_push    = 0;
+        self.outcome_policy = OUTCOME_UNIFORM;
+        core_wait(60);
+      end
+      ring_write(ADDR_INJECT, inject_word(target, 21 + target, 0, 0, 1));
+      faults.correct(copy);
+      if (target >= 2) begin
+        settle_status();
+        stack_round_trip(LAST_WARP, 1);
+        self.weight_push    = push_weight;
+        self.outcome_policy = policy;
+      end
+      do begin
+        settle_status();
+        ring_read(ADDR_CORRECTED, value);
+        if (++polls > 60) fail($sformatf("single-bit arm of target %0d not corrected", target));
+      end while (value !== faults.corrected_value() && polls < 61);
+      faults.log_error(code, copy, -1);
+      expect_faults($sformatf("after a single-bit error of target %0d", target));
+    endtask
+
+    // Stack category from the .pop's packet to the flag
+    task calibrate_stack();
+      self.fault_mode      = FAULT_ANY;
+      self.fault_rise_edge = -1;
+      send_wait(LAST_WARP, pop_instr());
+      wait_fault(100);
+      stack_lag = int'(self.fault_rise_edge - model.warps[LAST_WARP].last_issue_edge);
+      faults.step(4'h8, 0, '0);
+      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
+      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
+      follow_flag();
+    endtask
+
+    // The control word is sent round continuously, so the edge at which a
+    // command acts depends on the ring edge at which the node took it, and
+    // repeats with the handshake round. Each probe is a mask write that
+    // raises the flag or a clear that lowers it, with the stack category
+    // set.
+    task calibrate_commands();
+      longint ring_edges[$];
+      int     lags[$];
+      bit     seen[8];
+      bit     rising;
+      bit     fits;
+      int     tag;
+      int     polls;
+
+      for (int probe = 0; probe < 20; probe++) begin
+        rising = !faults.flag;
+        if (!rising) mask_write(4'h8);
+        ring_wait(1 + probe % 7);
+        self.fault_mode = FAULT_ANY;
+        if (rising) tag = ring_post(1, ADDR_FAULT_MASK, 32'h0);
+        else tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h0));
+        polls = 0;
+        while (self.now.fault_flag !== rising) begin
+          @(core_fall);
+          if (++polls > 400) fail("probe command did not act");
+        end
+        lags.push_back(int'(self.edge_count - accepted_core_edge[tag]));
+        ring_edges.push_back(accepted_ring_edge[tag]);
+        if (rising) faults.mask = '0;
+        faults.step('0, !rising, '0);
+        follow_flag();
+        ring_wait(16);
+      end
+
+      // Shortest round that explains every lag
+      round_length = 0;
+      for (int length = 1; length <= 8 && round_length == 0; length++) begin
+        fits = 1;
+        foreach (seen[phase]) seen[phase] = 0;
+        foreach (lags[i]) begin
+          seen[ring_edges[i] % length] = 1;
+          command_lag[ring_edges[i] % length] = lags[i];
+          foreach (lags[j]) if (ring_edges[i] % length == ring_edges[j] % length && lags[i] != lags[j]) fits = 0;
+        end
+        for (int phase = 0; phase < length; phase++) if (!seen[phase]) fits = 0;
+        if (fits) round_length = length;
+      end
+      if (round_length == 0) fail("command lag does not repeat with any round of up to 8 ring cycles");
+    endtask
+
+    function longint predicted_action(longint ring_edge, longint core_edge);
+      return core_edge + command_lag[ring_edge % round_length];
+    endfunction
+
+    // Flag after every edge of a window against the model, with the stack
+    // category raised at raise_edge by the primary and two cycles later by
+    // the shadow, and one clear (with a new mask) at act_edge
+    function void replay_window(longint first, longint last, longint raise_edge, longint act_edge,
+                                logic [5:0] select, logic [3:0] mask, string what);
+      logic [3:0] raise;
+
+      if (flag_history[first % 1024] != faults.flag)
+        fail($sformatf("fault_flag %b before %s, model %b", flag_history[first % 1024], what, faults.flag));
+      for (longint edge_number = first + 1; edge_number <= last; edge_number++) begin
+        raise = edge_number == raise_edge || edge_number == raise_edge + 2 ? 4'h8 : 4'h0;
+        if (edge_number == act_edge) faults.mask = mask;
+        faults.step(raise, edge_number == act_edge, select);
+        if (flag_history[edge_number % 1024] != faults.flag)
+          fail($sformatf("fault_flag %b after edge %0d in %s, model %b (clear at %0d, stack raised at %0d)",
+                         flag_history[edge_number % 1024], edge_number, what, faults.flag, act_edge,
+                         raise_edge));
+      end
+    endfunction
+
+    // A clear of the stack category at offset cycles after the primary's
+    // raise of it. With the category masked, the lockstep category holds the
+    // flag and is cleared too, so the flag shows the clear.
+    task same_cycle_case(bit masked, int offset, output bit hit);
+      logic [5:0]  select = masked ? 6'h09 : 6'h08;
+      logic [31:0] value;
+      longint      ring_edge;
+      longint      act_edge;
+      longint      send_edge;
+      longint      raise_edge;
+      longint      issued;
+      int          tag;
+
+      if (masked) raise_lockstep();
+      @(ring_fall);
+      ring_edge = self.ring_edge_count + 2;
+      act_edge  = predicted_action(ring_edge, self.ring_core_edge + 16);
+      send_edge = act_edge - offset - stack_lag - 8;
+      if (send_edge <= self.edge_count) fail("no time to place the .pop before the clear");
+      issued = model.warps[LAST_WARP].last_issue_edge;
+      tag    = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, select));
+      while (self.edge_count < send_edge) @(core_fall);
+      self.fault_mode = FAULT_ANY;
+      send(LAST_WARP, pop_instr());
+      ring_collect(tag, ADDR_FAULT_CLEAR, value);
+      if (accepted_ring_edge[tag] != ring_edge) fail("clear not taken at the planned ring edge");
+      while (model.warps[LAST_WARP].last_issue_edge == issued) core_wait(1);
+      raise_edge = model.warps[LAST_WARP].last_issue_edge + stack_lag;
+      while (self.edge_count < act_edge + 8 || self.edge_count < raise_edge + 10) core_wait(1);
+
+      hit = raise_edge + offset == act_edge;
+      replay_window((raise_edge < act_edge ? raise_edge : act_edge) - 4,
+                    (raise_edge + 2 > act_edge ? raise_edge + 2 : act_edge) + 6, raise_edge, act_edge, select,
+                    faults.mask, $sformatf("a clear %0d cycles after a stack raise", act_edge - raise_edge));
+      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
+      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
+      follow_flag();
+      expect_faults($sformatf("after a clear %0d cycles after a stack raise", act_edge - raise_edge));
+      if (faults.categories[3]) clear_write(6'h08);
+    endtask
+
+    // Requests taken at consecutive ring edges of one handshake round, so
+    // that they act together at act_edge
+    task post_in_round(int count, logic [7:0] addresses[2], logic [31:0] data[2], output longint act_edge);
+      longint ring_edge;
+      int     tags[2];
+      int     polls = 0;
+
+      do begin
+        @(ring_fall);
+        ring_edge = self.ring_edge_count + 2;
+        if (++polls > 20) fail("no ring phase places the requests in one round");
+      end while (command_lag[ring_edge % round_length] != command_lag[(ring_edge + count - 1) % round_length]
+                 + 8 * (count - 1));
+      act_edge = predicted_action(ring_edge, self.ring_core_edge + 16);
+      for (int i = 0; i < count; i++) tags[i] = ring_post(1, addresses[i], data[i]);
+      self.fault_mode = FAULT_ANY;
+      for (int i = 0; i < count; i++) begin
+        ring_collect(tags[i], addresses[i], data[i]);
+        if (accepted_ring_edge[tags[i]] != ring_edge + i) fail("merged requests not taken back to back");
+      end
+      while (self.edge_count < act_edge + 8) core_wait(1);
+    endtask
+
+    task merge_case(logic [7:0] addresses[2], logic [31:0] data[2], logic [5:0] select, logic [3:0] mask,
+                    string what);
+      longint act_edge;
+
+      post_in_round(2, addresses, data, act_edge);
+      replay_window(act_edge - 6, act_edge + 6, -10, act_edge, select, mask, what);
+      follow_flag();
+      expect_faults({"after ", what});
+    endtask
+
+    // Writes to FAULT_CLEAR that must not act, and clears for other nodes
+    task rejected_clears();
+      logic [31:0] good = clear_data(RING_NODE, 6'h3F);
+      logic [31:0] value;
+      int          tags[$];
+
+      for (int position = 16; position < 32; position++) tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good ^ (1 << position)));
+      for (int position = 8; position < 12; position++) tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good ^ (1 << position)));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, 32'h0000_000F));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, 32'h0000_003F));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, {16'h0000, 4'h0, RING_NODE, 8'h3F}));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, '1));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, good, RING_NODE ^ 4'h1));
+      tags.push_back(ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE ^ 4'h8, 6'h3F), RING_NODE ^ 4'h8));
+      foreach (tags[i]) ring_collect(tags[i], ADDR_FAULT_CLEAR, value);
+      ring_wait(20);
+      expect_register(ADDR_FAULT_CLEAR, '0, '1, "FAULT_CLEAR, write-only");
+      expect_faults("after rejected clears");
+    endtask
+
+    // Ring reset alone, with a clear taken just after a word was sent, so
+    // that it is still pending when the reset arrives
+    task ring_reset_case();
+      longint ring_edge;
+      int     latest = 0;
+      int     tag;
+      int     polls = 0;
+
+      if (round_length < 3) fail("handshake round too short to hold a clear pending into a ring reset");
+      for (int phase = 1; phase < round_length; phase++)
+        if (command_lag[phase] > command_lag[latest]) latest = phase;
+      do begin
+        @(ring_fall);
+        ring_edge = self.ring_edge_count + 2;
+        if (++polls > 20) fail("no ring phase found for the pending clear");
+      end while (ring_edge % round_length != latest);
+      tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
+      @(ring_fall);
+      self.ring_reset_pin = 0;
+      self.fault_mode     = FAULT_ANY;
+      ring_wait(6);
+      if (!ring_done[tag] || ring_lost[tag]) fail("clear before the ring reset not answered");
+      if (accepted_ring_edge[tag] != ring_edge) fail("clear before the ring reset not taken at the planned edge");
+      ring_done.delete(tag);
+      ring_lost.delete(tag);
+      ring_result.delete(tag);
+      self.ring_reset_pin = 1;
+      ring_wait(4);
+      expect_register(ADDR_FAULT_MASK, '0, '1, "FAULT_MASK after ring reset");
+      faults.mask = '0;
+      faults.step('0, 0, '0);
+      follow_flag();
+      expect_faults("after a ring reset with a clear pending");
+    endtask
+
+    // Core reset alone in traffic, with a clear taken two ring cycles after
+    // it, which must be dropped. The stack category is raised before that
+    // clear could act.
+    task core_reset_case();
+      int          tag;
+      logic [31:0] value;
+
+      self.fault_mode = FAULT_ANY;
+      @(core_fall);
+      self.core_reset_pin = 0;
+      core_wait(int'(4.0 * RING_PERIOD / self.core_period_ns));
+      send(LAST_WARP, pop_instr());
+      self.command_delays.delete();
+      @(core_fall);
+      self.core_reset_pin = 1;
+      @(ring_fall);
+      tag = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h3F));
+      ring_collect(tag, ADDR_FAULT_CLEAR, value);
+      if (self.command_delays.size() != 1 || self.command_delays[0] <= 0.0
+          || self.command_delays[0] > 4.0 * RING_PERIOD)
+        fail("clear after the core reset not taken within four ring cycles");
+      wait_directed();
+      core_wait(40);
+      faults.step(4'h8, 0, '0);
+      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
+      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
+      follow_flag();
+      expect_register(ADDR_FAULT_MASK, {28'b0, faults.mask}, '1, "FAULT_MASK after core reset");
+      expect_faults("after a core reset and a dropped clear");
+    endtask
+
+    // A clear of the stack category taken offset ring edges after the core
+    // reset pin rises, then a clear of lockstep alone gap ring cycles later.
+    // Where the first is dropped the stack category, raised by a .pop queued
+    // in the reset, must stay set.
+    task drop_window_case(int offset, int gap);
+      logic [5:0]  selects[2] = '{6'h08, 6'h01};
+      longint      edges[2];
+      int          tags[2];
+      bit          dropped[2];
+      real         ring_rise;
+      real         lead;
+      longint      acting = -1;
+      logic [31:0] value;
+
+      self.fault_mode = FAULT_ANY;
+      @(core_fall);
+      self.core_reset_pin = 0;
+      core_wait(int'(4.0 * RING_PERIOD / self.core_period_ns));
+      send(LAST_WARP, pop_instr());
+      self.command_delays.delete();
+
+      // The synchronizer makes the node drop a clear taken up to about 4.25
+      // ring cycles after the rise. The pin is released between half a ring
+      // cycle and half a ring cycle plus one core period ahead of a ring
+      // edge, so that no clear is taken 4.0 to 4.5 ring cycles after the
+      // rise, where either outcome is legal.
+      @(ring_fall);
+      ring_rise = $realtime + RING_PERIOD / 2.0;
+      do begin
+        @(core_fall);
+        lead = ring_rise - ($realtime + self.core_period_ns / 2.0);
+        lead -= RING_PERIOD * $floor(lead / RING_PERIOD);
+      end while (lead < 0.5 * RING_PERIOD || lead >= 0.5 * RING_PERIOD + self.core_period_ns);
+      self.core_reset_pin  = 1;
+      self.fault_rise_edge = -1;
+
+      // Edge offset 0 is the first ring edge after the rise
+      edges[0] = self.ring_edge_count + 1 + offset;
+      edges[1] = edges[0] + gap;
+      foreach (tags[i]) begin
+        while (self.ring_edge_count < edges[i] - 2) @(ring_fall);
+        if (self.ring_edge_count != edges[i] - 2) fail("clear after the core reset posted too late");
+        tags[i] = ring_post(1, ADDR_FAULT_CLEAR, clear_data(RING_NODE, selects[i]));
+      end
+      foreach (tags[i]) begin
+        ring_collect(tags[i], ADDR_FAULT_CLEAR, value);
+        if (accepted_ring_edge[tags[i]] != edges[i]) fail("clear after the core reset not taken at the planned edge");
+      end
+      if (self.command_delays.size() != 2) fail("clears after the core reset not seen by the bench");
+      foreach (dropped[i]) begin
+        if (self.command_delays[i] > 4.0 * RING_PERIOD && self.command_delays[i] < 4.5 * RING_PERIOD)
+          fail($sformatf("clear taken %0.2f ring cycles after the core reset, inside the synchronizer margin",
+                         self.command_delays[i] / RING_PERIOD));
+        dropped[i] = self.command_delays[i] <= 4.0 * RING_PERIOD;
+        if (!dropped[i] && acting < 0) acting = accepted_core_edge[tags[i]];
+      end
+      wait_directed();
+      ring_wait(20);
+
+      // The raise must come before the first clear that acts is taken
+      if (self.fault_rise_edge < 0) fail("stack category not raised after the core reset");
+      if (acting >= 0 && self.fault_rise_edge >= acting)
+        fail($sformatf("stack category raised at edge %0d, not before the clear taken at edge %0d",
+                       self.fault_rise_edge, acting));
+      faults.step(4'h8, 0, '0);
+      faults.log_error(CODE_UNDERFLOW, 0, LAST_WARP);
+      faults.log_error(CODE_UNDERFLOW, 1, LAST_WARP);
+      foreach (dropped[i]) if (!dropped[i]) faults.step('0, 1, selects[i]);
+      expect_faults($sformatf("after clears taken %0.2f and %0.2f ring cycles after a core reset",
+                              self.command_delays[0] / RING_PERIOD, self.command_delays[1] / RING_PERIOD));
+      follow_flag();
+    endtask
+
+    task test_fault_clear();
+      logic [7:0]  addresses[2];
+      logic [31:0] data[2];
+      bit          hit;
+      int          hits;
+      int          refusals;
+
+      test_fault();
+      unwind_stacks();
+      faults.reset();
+      faults.mask = '0;
+
+      // Traffic on every warp but the last
+      self.iss_mode       = ISS_HIGH;
+      self.release_min    = 1;
+      self.release_max    = 20;
+      self.stream_shuffle = 1;
+      start_stream(STREAM_RANDOM, 60);
+      stream_warp[LAST_WARP] = 0;
+      core_wait(200);
+
+      calibrate_stack();
+      calibrate_commands();
+      clear_write(6'h08);
+      expect_faults("after calibration");
+
+      // Clear and raise in one cycle, and one or two cycles apart
+      for (int masked = 1; masked >= 0; masked--) begin
+        if (masked) mask_write(4'h8);
+        else mask_write(4'h0);
+        for (int offset = -1; offset <= 3; offset++) begin
+          hits = 0;
+          for (int attempt = 0; attempt < 8 && hits == 0; attempt++) begin
+            same_cycle_case(masked, offset, hit);
+            hits += hit;
+          end
+          if (hits == 0) fail($sformatf("clear never placed %0d cycles after a stack raise", offset));
+        end
+      end
+
+      // Mask writes and clears merged in one round
+      raise_stack();
+      raise_lockstep();
+      addresses[0] = ADDR_FAULT_MASK;
+      addresses[1] = ADDR_FAULT_CLEAR;
+      data[0]      = 32'h8;
+      data[1]      = clear_data(RING_NODE, 6'h01);
+      merge_case(addresses, data, 6'h01, 4'h8, "a mask of the stack category merged with a clear of lockstep");
+      data[0]      = 32'h0;
+      data[1]      = clear_data(RING_NODE, 6'h08);
+      merge_case(addresses, data, 6'h08, 4'h0, "an unmask merged with a clear of the stack category");
+      raise_stack();
+      raise_lockstep();
+      addresses[0] = ADDR_FAULT_CLEAR;
+      data[0]      = clear_data(RING_NODE, 6'h01);
+      data[1]      = clear_data(RING_NODE, 6'h08);
+      merge_case(addresses, data, 6'h09, 4'h0, "two merged clears");
+
+      // Read, a new raise, then a clear of what was read
+      raise_lockstep();
+      expect_faults("with lockstep raised");
+      raise_stack();
+      clear_write(6'h01);
+      expect_faults("after a clear of the category read before a stack raise");
+      clear_write(6'h08);
+
+      // Every injection target in traffic, each followed by a selective clear
+      corrected_target(0);
+      clear_write(6'h20);
+      expect_faults("after a clear of the corrected counts alone");
+      corrected_target(1);
+      clear_write(6'h10);
+      expect_faults("after a clear of the error log alone");
+      raise_stack();
+      corrected_target(2);
+      clear_write(6'h0F);
+      expect_faults("after a clear of the categories alone");
+      raise_stack();
+      corrected_target(3);
+      clear_write(6'h30);
+      expect_faults("after a clear of the log and counts");
+      raise_lockstep();
+      expect_faults("after target 4");
+      clear_write(6'h01);
+      expect_faults("after a clear of lockstep alone");
+
+      // Nothing acts but a keyed clear for this node
+      raise_lockstep();
+      corrected_target(0);
+      rejected_clears();
+      ring_write(ADDR_FAULT_CLEAR, clear_data(RING_NODE, 6'h01) | 32'h0000_F0C0);
+      settle_status();
+      faults.step('0, 1, 6'h01);
+      follow_flag();
+      expect_faults("after a clear with its unused bits set");
+
+      // Ring reset with the stack category masked
+      mask_write(4'h8);
+      ring_reset_case();
+      clear_write(6'h08);
+
+      // Core reset with every kind of state set. From here on the traffic
+      // never diverges, so that memory BIST finds the block idle.
+      self.weight_push    = 0;
+      self.weight_pop     = 0;
+      self.outcome_policy = OUTCOME_UNIFORM;
+      mask_write(4'h8);
+      raise_stack();
+      raise_lockstep();
+      corrected_target(1);
+      core_reset_case();
+      clear_write(6'h08);
+      mask_write(4'h0);
+
+      // Back-to-back clears across the end of the drop window
+      for (int offset = 2; offset <= 5; offset++)
+        for (int gap = 1; gap <= 2; gap++) drop_window_case(offset, gap);
+
+      // Memory BIST requested in traffic with faults pending, and one
+      // category cleared while it runs
+      raise_stack();
+      raise_lockstep();
+      refusals = self.bist_refusals;
+      bist_request();
+      while (self.bist_state != BIST_RUN) begin
+        core_wait(1);
+        if (self.bist_refusals != refusals) fail("memory BIST with faults pending refused");
+      end
+      clear_write(6'h01);
+      wait_bist_end(40000);
+      settle_status();
+      expect_register(ADDR_BIST_STATUS, 32'h1A, '1, "BIST_STATUS after memory BIST with faults pending");
+      expect_faults("after memory BIST");
+      clear_write(6'h08);
+
+      // Target 5 on a quiet block raises both uncorrectable categories. The
+      // dropped instruction leaves the copies' accounting undefined, so a
+      // core reset follows.
+      stop_stream();
+      wait_drained();
+      ring_write(ADDR_INJECT, inject_word(5, 1, 0, 0, 1));
+      settle_status();
+      self.compare_on = 0;
+      self.fault_mode = FAULT_ANY;
+      send(4, plain_instr());
+      wait_directed();
+      wait_fault(200);
+      core_wait(40);
+      faults.step(4'h6, 0, '0);
+      faults.log_error(CODE_INPUT_PARITY, 0, 4 ^ 2);
+      faults.log_error(CODE_INPUT_PARITY, 1, 4 ^ 2);
+      follow_flag();
+      expect_faults("after target 5");
+      clear_write(6'h02);
+      expect_faults("after a clear of the primary's uncorrectable category");
+      clear_write(6'h14);
+      expect_faults("after a clear of the shadow's category and the log");
+      core_reset(6);
+      self.compare_on = 1;
+      follow_flag();
+
+      // Traffic to the end
+      start_stream(STREAM_RANDOM, 60);
+      self.iss_mode = ISS_RANDOM;
+      self.iss_rate = 80;
+      core_wait(600);
+      stop_stream();
+      wait_drained();
+      fault_clear();
+      expect_faults("at the end");
+    endtask
+
+    // =========================================================================
     // Run selection
     // =========================================================================
 
     function new(string name, int unsigned run_seed, real period_ns);
       self           = this;
       model          = new();
+      faults         = new();
       test_name      = name;
       trace          = $test$plusargs("trace");
       seed           = run_seed;
@@ -2786,6 +3410,7 @@
         "virus":        test_virus();
         "latency":      test_latency();
         "fault":        test_fault();
+        "fault_clear":  test_fault_clear();
         "ecc":          test_ecc();
         "diverge":      test_diverge();
         "stack_limits": test_stack_limits();
--- a/tb/gavial_bist_tb.sv
+++ b/tb/gavial_bist_tb.sv
@@ -9,7 +9,7 @@
   localparam int          NUM_WARPS = 20;
   localparam int          W         = $clog2(NUM_WARPS);
   localparam logic [3:0]  NODE      = 4'h9;
-  localparam logic [31:0] ID_VALUE  = {16'h4744, 8'd1, 8'(NUM_WARPS)};
+  localparam logic [31:0] ID_VALUE  = {16'h4744, 8'd2, 8'(NUM_WARPS)};
 
   localparam logic [7:0]  ADDR_ID           = 8'h00;
   localparam logic [7:0]  ADDR_FAULT_STATUS = 8'h02;
