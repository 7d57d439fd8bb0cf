# ------------------------------------------------------------------------------
# repair.tcl    Setup and hold repair behind the clock tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] slack_report.tcl]

read_views $timing_corners
read_db $flow_dir/6_cts.odb
source $rc_script
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_layout_settings
estimate_parasitics -placement

read_modes $timing_modes $timing_corners
estimate_parasitics -placement

set report_name $flow_dir/repair.rpt
file delete $report_name
report_slack $report_name $timing_modes $timing_corners "after the clock tree"
report_cell_mix $report_name "after the clock tree"

# ==============================================================================
# Repair
# ==============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may take the kit's delay cells, which the general bar on *xp*
# cells keeps out of every other step. One delay cell stands in for a string
# of buffers, for less area and power.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

# Setup repair splits loads behind small buffers and leaves slews that the
# first design repair never saw (0.42 ns against 0.32 at SS on the scan
# enable tree), so the limits are repaired again last.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
group_new_buffers $flow_dir/groups_repair_tree.rpt

# ==============================================================================
# Legal placement
# ==============================================================================

detailed_placement
group_new_buffers $flow_dir/groups_repair_placed.rpt
check_placement -verbose

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
set worst [report_slack $report_name $timing_modes $timing_corners "after repair"]
set slvt  [report_cell_mix $report_name "after repair"]
foreach mode $timing_modes {
    set scene [scene_name $mode SS $timing_modes]
    with_output_to_variable paths { report_checks -scene $scene -path_delay max -group_path_count 3 -fields {fanout cap slew} }
    set file [open $flow_dir/repair_paths.rpt [expr {$mode eq [lindex $timing_modes 0] ? "w" : "a"}]]
    puts $file "== $mode setup at SS\n$paths"
    close $file
}
with_output_to_variable paths { report_checks -scene FF -path_delay min -group_path_count 3 }
set file [open $flow_dir/repair_paths.rpt a]
puts $file "== func hold at FF\n$paths"
close $file

save_stage 7_repair
