# ------------------------------------------------------------------------------
# global_place.tcl    Port buffers, global placement and design repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]

open_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_layout_settings

# ==============================================================================
# Port buffers
# ==============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# The port buffering skips inputs under case analysis, which test_mode and
# scan_en are in the functional constraints read here, so each gets its
# buffer here.
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $port -buffer_name ${port}_buffer
}
keep_port_buffers
group_new_buffers $flow_dir/groups_ports.rpt

# ==============================================================================
# Global placement
# ==============================================================================

# Routes are looked at while cells spread, since the full adders of the stack
# address logic left the global route 36 tracks over capacity without it.
global_placement -timing_driven -routability_driven -density $place_density
group_new_buffers $flow_dir/groups_global.rpt

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -placement
repair_design
group_new_buffers $flow_dir/groups_repair.rpt

report_checks -path_delay max -group_path_count 5 > $flow_dir/global_place_timing.rpt
report_worst_slack -max >> $flow_dir/global_place_timing.rpt
report_tns >> $flow_dir/global_place_timing.rpt

save_stage 4_global
