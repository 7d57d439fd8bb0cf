# ------------------------------------------------------------------------------
# eco_final.tcl    Timing of the ECO layout and its final views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]

set eco_dir $::env(ECO_DIR)
read_views $timing_corners
read_db $eco_dir/5_route.odb
source $rc_script
set_dont_use $dont_use
read_modes $timing_modes $timing_corners

# The DEF is written ahead of extraction, which drops the router's patches.
write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_scan_chains $eco_dir/scan_chains_final.txt

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
reread_modes $timing_modes

set report_name $eco_dir/final.rpt
file delete $report_name $eco_dir/paths.rpt
set worst [report_slack $report_name $timing_modes $timing_corners "ECO, routed, extracted"]
eco_path_report $eco_dir/paths.rpt "after the ECO"

# Clock arrival at each new register against the mean of its clock's sinks
set report [open $report_name a]
puts $report "== clock arrival at the new registers (SS)"
set file [open $eco_dir/new_registers.txt]
foreach line [split [string trim [read $file]] "\n"] {
    set name [lindex $line 0]
    set pin [get_pins -of_objects [get_cells [string map {\\ ""} $name]] -filter "name==CLK"]
    foreach clock {core_clk ring_clk} {
        set time [clock_arrival $pin $clock SS]
        if {$time ne ""} { puts $report [format "%-52s %-9s %8.1f ps" [string map {\\ ""} $name] $clock $time] }
    }
}
close $file
close $report
report_clock_tree $eco_dir/clock_tree.rpt {core_clk ring_clk} $timing_corners SS $port_skip

# A miss goes to the timing ECO on sign-off's parasitics (make eco), which
# repairs the routed layout in place.
if {[dict get $worst setup] < 0 || [dict get $worst hold] < 0} {
    error "the ECO layout misses timing (setup [dict get $worst setup] ps, hold [dict get $worst hold] ps)"
}
