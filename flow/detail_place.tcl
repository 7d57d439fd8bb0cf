# ------------------------------------------------------------------------------
# detail_place.tcl    Timing repair and legal placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

open_stage 5_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup
group_new_buffers $flow_dir/groups_repair_timing.rpt

# ==============================================================================
# Legal placement
# ==============================================================================

detailed_placement
group_new_buffers $flow_dir/groups_detail.rpt
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 > $flow_dir/placed_timing.rpt
report_worst_slack -max >> $flow_dir/placed_timing.rpt
report_tns            >> $flow_dir/placed_timing.rpt

write_scan_chains $flow_dir/scan_chains.txt
save_stage placed
write_verilog $flow_dir/placed.v
