# ------------------------------------------------------------------------------
# power_estimate.tcl    Power of a checkpoint on sign-off's virus activity
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set stage    $::env(POWER_STAGE)
set activity $::env(POWER_ACTIVITY)
set report   $::env(POWER_REPORT)

# Trials are judged at the tree or after repair, on placement estimates, with
# the pin activity of a sign-off power run of the same synthesized netlist.
# Pins that the run did not see (new buffers) take propagated activity.
# The viewer reads the checkpoint's DEF, since it has the timer's own
# activity commands.
read_views TT
read_def $flow_dir/$stage.def
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
namespace eval ::so {}
source $activity

with_output_to_variable text { report_power -digits 4 }
set file [open $report w]
puts $file "$stage of $flow_dir, activity $activity"
puts $file $text
close $file
puts $text
