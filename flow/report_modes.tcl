# ------------------------------------------------------------------------------
# report_modes.tcl    Setup and hold of a checkpoint by mode and corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

read_views $corner
read_db $flow_dir/$stage.odb
read_sdc [file join [file dirname $sdc_func] $mode.sdc]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report [open $flow_dir/timing_${stage}_${mode}_$corner.rpt w]
puts $report [format "%-16s %10.2f ps" "setup WNS" [worst_slack -max]]
puts $report [format "%-16s %10.2f ps" "setup TNS" [total_negative_slack -max]]
puts $report [format "%-16s %10.2f ps" "hold WNS"  [worst_slack -min]]
puts $report [format "%-16s %10.2f ps" "hold TNS"  [total_negative_slack -min]]

# ==============================================================================
# Worst setup paths
# ==============================================================================

# One line a path: slack, logic depth, start and end, for the RTL owners.
puts $report "\n# slack_ps  depth  startpoint  endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set depth 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
    }
    if {[get_property [get_property [lindex $points 0] pin] is_register_clock]} { incr depth -1 }
    puts $report [format "%9.2f  %5d  %s  %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $report ""
with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} }
puts $report $paths
close $report
