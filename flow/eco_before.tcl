# ------------------------------------------------------------------------------
# eco_before.tcl    Fault paths of the start layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

set eco_dir $::env(ECO_DIR)
read_views $timing_corners
read_db $::env(ECO_START)
source $rc_script
read_modes $timing_modes $timing_corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
reread_modes $timing_modes

file mkdir $eco_dir
file delete $eco_dir/paths_before.rpt
eco_path_report $eco_dir/paths_before.rpt "before the ECO"
report_slack $eco_dir/paths_before.rpt $timing_modes $timing_corners "start layout, routed, extracted"
