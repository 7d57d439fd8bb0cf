# ------------------------------------------------------------------------------
# route.tcl    Global and detailed routing, fill and final views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] slack_report.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

read_views $timing_corners
read_db $flow_dir/7_repair.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_layout_settings
read_modes $timing_modes $timing_corners

set report_name $flow_dir/route.rpt
file delete $report_name

# ==============================================================================
# Global route
# ==============================================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route's own summary is echoed to the log, and its total line gives the
# overflow, which is judged below, so the route may end with some.
proc checked_global_route {report_name title args} {
    with_output_to_variable text { global_route -verbose {*}$args }
    puts $text
    set overflow ""
    set tightest ""
    foreach line [split $text "\n"] {
        regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $line -> overflow
        regexp {GRT-9011\] (.*)$} $line -> tightest
    }
    if {$overflow eq ""} { error "global route printed no congestion total" }
    set report [open $report_name a]
    puts $report "== $title"
    puts $report [format "%-28s %10d" "overflow (tracks)" $overflow]
    puts $report "tightest: $tightest"
    close $report
    return $overflow
}

checked_global_route $report_name "global route" -allow_congestion \
    -guide_file $flow_dir/route.guide -congestion_report_file $flow_dir/congestion.rpt
estimate_parasitics -global_routing
reread_modes $timing_modes
report_slack $report_name $timing_modes $timing_corners "global route"

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# On global routes the router's timer reads hold on paths from input ports
# up to 30 ps better at FF than sign-off does (scan_in to SI came out at
# +25 ps here and -5.5 ps there), so every port endpoint below the port
# margin gets one more buffer in front of it, where setup leaves room.
set port_pins [dict create]
foreach mode $timing_modes {
    set scene [scene_name $mode FF $timing_modes]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes $scene \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
        set pin [get_property $path endpoint]
        dict set port_pins [get_full_name $pin] $pin
    }
}
set port_buffers 0
dict for {name pin} $port_pins {
    set room [get_property $pin slack_max]
    if {[string is double -strict $room] && $room < $port_hold_setup_room} continue
    insert_buffer -buffer_cell $port_hold_buffer -load_pins $pin -buffer_name port_hold -net_name port_hold
    incr port_buffers
}
set report [open $report_name a]
puts $report [format "%-28s %10d of %d" "port hold buffers" $port_buffers [dict size $port_pins]]
close $report
group_new_buffers $flow_dir/groups_route_repair.rpt

# The full adders of the stack address logic crowd the last overflowing
# gcells of the primary, so each keeps a free site on either side.
set_placement_padding -masters [get_lib_cells $adder_cells] -left $adder_padding -right $adder_padding
detailed_placement
group_new_buffers $flow_dir/groups_route_placed.rpt
check_placement -verbose
# Only the nets that repair touched are routed again.
set overflow [checked_global_route $report_name "global route after repair" -end_incremental]

estimate_parasitics -global_routing
set worst [report_slack $report_name $timing_modes $timing_corners "repair on global routes"]
report_cell_mix $report_name "repair on global routes"
save_stage 8_global_route

# ==============================================================================
# Gate for detailed routing
# ==============================================================================

set functional_setup 1e9
foreach mode {func mbist} {
    foreach corner $timing_corners {
        set slack [worst_slack -max -scene [scene_name $mode $corner $timing_modes]]
        set functional_setup [expr {min($functional_setup, $slack)}]
    }
}
set report [open $report_name a]
puts $report [format "%-28s %10.1f ps (least %.1f)" "functional setup WNS" $functional_setup $route_least_wns]
close $report
if {$overflow > 0} { error "global route leaves an overflow of $overflow tracks" }
if {$functional_setup < $route_least_wns} { error "setup WNS $functional_setup ps is below $route_least_wns ps" }

# ==============================================================================
# Detailed route
# ==============================================================================

# The count of the last round is the one that stands.
with_output_to_variable text { detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1 }
puts $text
set violations [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $violations]} { error "detailed route printed no violation count" }
set violations [lindex $violations end]
set report [open $report_name a]
puts $report [format "%-28s %10d" "router violations" $violations]
close $report

# ==============================================================================
# Fill and final views
# ==============================================================================

filler_placement $fill_cells
check_placement -verbose

# The DEF is written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $flow_dir/final.v
write_scan_chains $flow_dir/scan_chains_final.txt

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
reread_modes $timing_modes
report_slack $report_name $timing_modes $timing_corners "routed, extracted"
report_cell_mix $report_name "routed"

# The typical corner is not loaded here, so clock slew is read at SS, which
# is slower.
report_clock_tree $flow_dir/clock_tree_routed.rpt {core_clk ring_clk} $timing_corners SS $port_skip
if {$violations > 0} { error "detailed route leaves $violations violations" }
