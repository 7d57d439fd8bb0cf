# ------------------------------------------------------------------------------
# mutants.txt    Directed mutants of the keyed fault clear
# ------------------------------------------------------------------------------

# Flag hold term
== flag_no_hold rtl/lockstep_compare.v
- flag       <= (flag & ~fault_clear) | (|(categories_next & ~fault_mask));
+ flag       <= (|(categories_next & ~fault_mask));
== flag_never_falls rtl/lockstep_compare.v
- flag       <= (flag & ~fault_clear) | (|(categories_next & ~fault_mask));
+ flag       <= flag | (|(categories_next & ~fault_mask));
== flag_old_categories rtl/lockstep_compare.v
- flag       <= (flag & ~fault_clear) | (|(categories_next & ~fault_mask));
+ flag       <= (flag & ~fault_clear) | (|(categories & ~fault_mask));

# Category selection, log and count bits
== raise_loses rtl/lockstep_compare.v
- wire [3:0] categories_next = (categories & ~clear_categories) | raise;
+ wire [3:0] categories_next = (categories | raise) & ~clear_categories;
== clear_all_categories rtl/lockstep_compare.v
- wire [3:0] clear_categories = fault_clear_select[3:0];
+ wire [3:0] clear_categories = {4{fault_clear}};
== categories_swapped rtl/lockstep_compare.v
- wire [3:0] clear_categories = fault_clear_select[3:0];
+ wire [3:0] clear_categories = {fault_clear_select[3:2], fault_clear_select[0], fault_clear_select[1]};
== category3_stuck0 rtl/lockstep_compare.v
- wire [3:0] clear_categories = fault_clear_select[3:0];
+ wire [3:0] clear_categories = {1'b0, fault_clear_select[2:0]};
== log_any_clear rtl/lockstep_compare.v
- wire       clear_log        = fault_clear_select[4];
+ wire       clear_log        = fault_clear;
== corrected_any_clear rtl/lockstep_compare.v
- wire       clear_corrected  = fault_clear_select[5];
+ wire       clear_corrected  = fault_clear;
== log_never rtl/lockstep_compare.v
- wire       clear_log        = fault_clear_select[4];
+ wire       clear_log        = 1'b0;
== corrected_never rtl/lockstep_compare.v
- wire       clear_corrected  = fault_clear_select[5];
+ wire       clear_corrected  = 1'b0;
== log_bit5 rtl/lockstep_compare.v
- wire       clear_log        = fault_clear_select[4];
+ wire       clear_log        = fault_clear_select[5];

# Key compare
== no_key rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[11:8] == ring_id);
== key_bit16 rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[31:17] == CLEAR_KEY[15:1]) & (in_data[11:8] == ring_id);
== key_bit31 rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[30:16] == CLEAR_KEY[14:0]) & (in_data[11:8] == ring_id);

# Node compare
== no_node rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[31:16] == CLEAR_KEY);
== node_bit3 rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[31:16] == CLEAR_KEY) & (in_data[10:8] == ring_id[2:0]);
== node_bit0 rtl/ring_node.v
- (in_data[31:16] == CLEAR_KEY) & (in_data[11:8] == ring_id);
+ (in_data[31:16] == CLEAR_KEY) & (in_data[11:9] == ring_id[3:1]);

# Clear selection across the handshake
== select_last_wins rtl/ring_node.v
- (({6{write_clear}} & in_data[5:0]) |
-                                      ({6{~control_load}} & clear_select_pending));
+ (write_clear ? in_data[5:0] :
+                                      ({6{~control_load}} & clear_select_pending));
== select_unblocked rtl/ring_node.v
- clear_select_pending <= {6{~command_block}} &
+ clear_select_pending <= {6{1'b1}} &
== select_ungated rtl/ring_node.v equivalent: a pending selection is never set without a pending clear, so every word whose selection is not zero also flips the clear toggle
- clear_select_pulse <= {6{command_take & (control_clear ^ seen_clear)}} & control_clear_select;
+ clear_select_pulse <= {6{command_take}} & control_clear_select;

# Version
== id_version1 rtl/ring_node.v
- {16'h4744, 8'd2, WARP_COUNT}
+ {16'h4744, 8'd1, WARP_COUNT}
