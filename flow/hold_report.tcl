# ------------------------------------------------------------------------------
# hold_report.tcl    Hold slack of the near endpoints at one stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set stage      $::env(HOLD_STAGE)
set mode       $::env(HOLD_MODE)
set spef_dir   [expr {[info exists ::env(HOLD_SPEF_DIR)] ? $::env(HOLD_SPEF_DIR) : ""}]
set table_name $::env(HOLD_TABLE)
set slack_max  60

# ==============================================================================
# Stage, mode and parasitics at the fast corner
# ==============================================================================

# Sign-off's parasitics are read ahead of the constraints, so that the port
# budgets take the reference register that sign-off takes.
read_views FF
read_db $flow_dir/$stage.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$spef_dir ne ""} {
    read_spef $spef_dir/FF.spef
} elseif {$stage ne "7_repair"} {
    error "stage $stage needs HOLD_SPEF_DIR"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_func] $mode.sdc]
if {$spef_dir eq ""} {
    estimate_parasitics -placement
}

# ==============================================================================
# Endpoints within slack_max ps
# ==============================================================================

with_output_to_variable text {
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_max -format end -digits 2
}
set table [open $table_name w]
puts $table "mode\tendpoint\tslack_ps"
set rows 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> pin slack]} {
        puts $table "$mode\t$pin\t$slack"
        incr rows
    }
}
close $table
if {$rows == 0} { error "no hold endpoint within $slack_max ps read for $mode" }
puts "hold_report: $rows endpoints of $mode at $stage"
