# ------------------------------------------------------------------------------
# eco_route.tcl    Changed nets routed again, fill and supplies
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $eco_dir/4_scan.odb
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_layout_settings
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report_name $eco_dir/route.rpt
file delete $report_name

# ==============================================================================
# Nets whose pins changed
# ==============================================================================

set touched [dict create]
foreach stage {1_cones 2_sweep 4_scan} {
    set file [open $eco_dir/$stage.nets]
    foreach name [split [string trim [read $file]] "\n"] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    close $file
}

# ==============================================================================
# Global route of the touched nets
# ==============================================================================

# The start layout's wires stand for the other nets. A touched net loses its
# wire, so that the router draws it anew to its present pins.
proc route_summary {text} {
    set overflow ""
    foreach line [split $text "\n"] {
        regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $line -> overflow
    }
    return $overflow
}

with_output_to_variable text { global_route -start_incremental -allow_congestion }
puts $text
set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
with_output_to_variable text { global_route -end_incremental -verbose }
puts $text
set overflow [route_summary $text]

set report [open $report_name a]
puts $report [format "%-28s %10d" "touched nets" [dict size $touched]]
puts $report [format "%-28s %10d" "wires removed" $wires]
puts $report [format "%-28s %10s" "overflow after (tracks)" $overflow]
close $report
if {$overflow ne "" && $overflow > 0} { error "global route leaves an overflow of $overflow tracks" }

# ==============================================================================
# Detailed route, fill and supplies
# ==============================================================================

with_output_to_variable text { detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 }
puts $text
set violations [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $violations]} { error "detailed route printed no violation count" }
set violations [lindex $violations end]

filler_placement $fill_cells
check_placement -verbose
global_connect

set report [open $report_name a]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "wiring faults" [check_wiring]]
close $report
if {$violations > 0} { error "detailed route leaves $violations violations" }

write_db  $eco_dir/5_route.odb
write_def $eco_dir/5_route.def
