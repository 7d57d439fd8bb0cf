--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -24,6 +24,7 @@
     // Control to the core
     output wire [3:0]  fault_mask,
     output wire        fault_clear,
+    output wire [5:0]  fault_clear_select,
     output wire        bist_request,
     output wire        inject_arm,
     output wire [2:0]  inject_target,
@@ -63,12 +64,17 @@
     localparam [7:0]  ADDR_CORRECTED    = 8'h08;
 
     localparam [7:0]  WARP_COUNT        = NUM_WARPS[7:0];
-    localparam [31:0] ID_VALUE          = {16'h4744, 8'd1, WARP_COUNT};
+    localparam [31:0] ID_VALUE          = {16'h4744, 8'd2, WARP_COUNT};
 
     // Target 7 names no injection target. It is the core's default, so that
     // arming it cancels an armed injection.
     localparam [15:0] INJECT_NONE       = 16'h0007;
 
+    // A clear acts only with this key in data bits 31:16 and the node's own
+    // ring_id in bits 11:8, so that a flit with a flipped node or address bit
+    // can't withdraw a fault of this or another instance.
+    localparam [15:0] CLEAR_KEY         = 16'hC1EA;
+
     localparam STATUS_BITS = 91;
 
     // =========================================================================
@@ -113,13 +119,15 @@
     reg  [3:0]  mask_register;
     reg  [15:0] inject_register;
     reg         clear_pending;
+    reg  [5:0]  clear_select_pending;
     reg         bist_pending;
     reg         arm_pending;
 
     wire        control_load;
 
     wire write_mask   = reg_write & (in_address == ADDR_FAULT_MASK);
-    wire write_clear  = reg_write & (in_address == ADDR_FAULT_CLEAR);
+    wire write_clear  = reg_write & (in_address == ADDR_FAULT_CLEAR) &
+                        (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
     wire write_inject = reg_write & (in_address == ADDR_INJECT);
     wire write_bist   = reg_write & (in_address == ADDR_BIST_CTRL) & in_data[0];
     wire write_arm    = write_inject & in_data[31];
@@ -144,6 +152,7 @@
             mask_register   <= 4'd0;
             inject_register <= 16'd0;
             clear_pending   <= 1'b0;
+            clear_select_pending <= 6'd0;
             bist_pending    <= 1'b0;
             arm_pending     <= 1'b0;
         end else begin
@@ -154,6 +163,9 @@
                 inject_register <= in_data[15:0];
             end
             clear_pending <= ~command_block & (write_clear | (clear_pending & ~control_load));
+            clear_select_pending <= {6{~command_block}} &
+                                    (({6{write_clear}} & in_data[5:0]) |
+                                     ({6{~control_load}} & clear_select_pending));
             bist_pending  <= ~command_block & (write_bist | (bist_pending & ~control_load));
             arm_pending   <= ~command_block & (write_arm | (arm_pending & ~control_load));
         end
@@ -244,6 +256,7 @@
     reg  [3:0]  control_mask;
     reg  [15:0] control_inject;
     reg         control_clear;
+    reg  [5:0]  control_clear_select;
     reg         control_bist;
     reg         control_arm;
     wire        control_ack_ring;
@@ -264,6 +277,7 @@
             control_mask   <= 4'd0;
             control_inject <= 16'd0;
             control_clear  <= 1'b0;
+            control_clear_select <= 6'd0;
             control_bist   <= 1'b0;
             control_arm    <= 1'b0;
         end else if (control_load) begin
@@ -271,6 +285,7 @@
             control_mask   <= mask_register;
             control_inject <= inject_register;
             control_clear  <= control_clear ^ clear_pending;
+            control_clear_select <= clear_select_pending;
             control_bist   <= control_bist ^ bist_pending;
             control_arm    <= control_arm ^ arm_pending;
         end
@@ -287,6 +302,7 @@
     reg         seen_bist;
     reg         seen_arm;
     reg         fault_clear_pulse;
+    reg  [5:0]  clear_select_pulse;
     reg         bist_request_pulse;
     reg         inject_arm_pulse;
     reg         ring_in_reset_seen;
@@ -327,11 +343,13 @@
     always @(posedge core_clk) begin
         if (core_reset) begin
             fault_clear_pulse  <= 1'b0;
+            clear_select_pulse <= 6'd0;
             bist_request_pulse <= 1'b0;
             inject_arm_pulse   <= 1'b0;
             ring_in_reset_seen <= 1'b0;
         end else begin
             fault_clear_pulse  <= command_take & (control_clear ^ seen_clear);
+            clear_select_pulse <= {6{command_take & (control_clear ^ seen_clear)}} & control_clear_select;
             bist_request_pulse <= command_take & (control_bist ^ seen_bist);
             inject_arm_pulse   <= (command_take & (control_arm ^ seen_arm)) | (ring_in_reset & ~ring_in_reset_seen);
             ring_in_reset_seen <= ring_in_reset;
@@ -340,6 +358,7 @@
 
     assign fault_mask    = mask_core;
     assign fault_clear   = fault_clear_pulse;
+    assign fault_clear_select = clear_select_pulse;
     assign bist_request  = bist_request_pulse;
     assign inject_arm    = inject_arm_pulse;
     assign inject_target = inject_core[2:0];
--- a/rtl/lockstep_compare.v
+++ b/rtl/lockstep_compare.v
@@ -31,6 +31,7 @@
     // Control
     input  wire [3:0]              fault_mask,
     input  wire                    fault_clear,
+    input  wire [5:0]              fault_clear_select,
 
     // Status
     output wire                    fault_flag,
@@ -112,10 +113,16 @@
     assign raise[2] = shadow_uncorrectable;
     assign raise[3] = primary_stack_fault | shadow_stack_fault;
 
+    // An accepted clear lowers the flag only when no unmasked category is
+    // left, and a mask write never lowers it.
+    wire [3:0] clear_categories = fault_clear_select[3:0];
+    wire       clear_log        = fault_clear_select[4];
+    wire       clear_corrected  = fault_clear_select[5];
+
     reg  [3:0] categories;
     reg        flag;
 
-    wire [3:0] categories_next = (categories & {4{~fault_clear}}) | raise;
+    wire [3:0] categories_next = (categories & ~clear_categories) | raise;
 
     always @(posedge clk) begin
         if (core_reset) begin
@@ -123,7 +130,7 @@
             flag       <= 1'b0;
         end else begin
             categories <= categories_next;
-            flag       <= |(categories_next & ~fault_mask);
+            flag       <= (flag & ~fault_clear) | (|(categories_next & ~fault_mask));
         end
     end
 
@@ -142,7 +149,7 @@
     reg [4:0]  log_warp;
     reg [15:0] log_count;
 
-    wire log_open = ~log_valid | fault_clear;
+    wire log_open = ~log_valid | clear_log;
 
     // Saturating count, one or two a cycle. Both sums are formed beside the
     // saturation tests, so no carry chain feeds a compare.
@@ -156,7 +163,7 @@
     always @(posedge clk) begin
         if (core_reset) begin
             log_count <= 16'd0;
-        end else if (fault_clear) begin
+        end else if (clear_log) begin
             log_count <= {14'd0, log_both, log_one};
         end else if (log_both) begin
             log_count <= count_nearly ? 16'hffff : count_plus2;
@@ -181,7 +188,7 @@
             log_code  <= shadow_event_code;
             log_copy  <= 1'b1;
             log_warp  <= shadow_event_warp;
-        end else if (fault_clear) begin
+        end else if (clear_log) begin
             log_valid <= 1'b0;
             log_code  <= 4'd0;
             log_copy  <= 1'b0;
@@ -205,7 +212,7 @@
     always @(posedge clk) begin
         if (core_reset) begin
             primary_corrected_total <= 16'd0;
-        end else if (fault_clear) begin
+        end else if (clear_corrected) begin
             primary_corrected_total <= {15'd0, primary_corrected};
         end else if (primary_corrected & ~(&primary_corrected_total)) begin
             primary_corrected_total <= primary_corrected_plus1;
@@ -215,7 +222,7 @@
     always @(posedge clk) begin
         if (core_reset) begin
             shadow_corrected_total <= 16'd0;
-        end else if (fault_clear) begin
+        end else if (clear_corrected) begin
             shadow_corrected_total <= {15'd0, shadow_corrected};
         end else if (shadow_corrected & ~(&shadow_corrected_total)) begin
             shadow_corrected_total <= shadow_corrected_plus1;
--- a/rtl/gavial_dcls.v
+++ b/rtl/gavial_dcls.v
@@ -83,6 +83,7 @@
 
     wire [3:0]  fault_mask;
     wire        fault_clear;
+    wire [5:0]  fault_clear_select;
     wire        bist_request;
     wire        inject_arm;
     wire [2:0]  inject_target;
@@ -126,6 +127,7 @@
         .scan_en                 (scan_en),
         .fault_mask              (fault_mask),
         .fault_clear             (fault_clear),
+        .fault_clear_select      (fault_clear_select),
         .bist_request            (bist_request),
         .inject_arm              (inject_arm),
         .inject_target           (inject_target),
@@ -417,6 +419,7 @@
         .shadow_stack_fault      (shadow_stack_fault),
         .fault_mask              (fault_mask),
         .fault_clear             (fault_clear),
+        .fault_clear_select      (fault_clear_select),
         .fault_flag              (fault_flag),
         .fault_categories        (fault_categories),
         .error_log               (error_log),
