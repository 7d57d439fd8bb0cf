# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed design from sign-off parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] slack_report.tcl]

read_views $timing_corners
read_db $flow_dir/final.odb
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
apply_layout_settings

# Sign-off extracts each corner on its own, and its files stand in for the
# router's estimates. They are read ahead of the constraints, so that the port
# budgets take the reference register that sign-off takes.
set signoff_dir $::env(ECO_SIGNOFF_DIR)
set spef_dir    $signoff_dir/parasitics
set spef_names [dict create]
foreach corner $timing_corners {
    set files [glob -nocomplain $spef_dir/$corner.spef $spef_dir/*_$corner.spef]
    if {[llength $files] != 1} { error "expected one SPEF for $corner in $spef_dir, found [llength $files]" }
    read_spef -corner $corner [lindex $files 0]
    read_spef -name signoff_$corner [lindex $files 0]
    dict set spef_names $corner signoff_$corner
}
read_modes $timing_modes $timing_corners $spef_names

set report_name $flow_dir/eco.rpt
file delete $report_name
report_slack $report_name $timing_modes $timing_corners "sign-off parasitics, before the ECO"

# ==============================================================================
# Repair
# ==============================================================================

set block [ord::get_db_block]
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Sign-off's hold reports name the endpoints it found short. Their data pins
# are collected from every mode and corner, since the router's timer can
# read a path better than sign-off does.
proc signoff_hold_pins {timing_dir} {
    set pins [dict create]
    set reports [glob -nocomplain $timing_dir/*/*/hold.rpt]
    if {![llength $reports]} { error "no hold reports under $timing_dir" }
    foreach name $reports {
        set file [open $name]
        set text [read $file]
        close $file
        foreach block [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
            if {![string match "*slack (VIOLATED)*" $block]} continue
            set data [lindex [split [string map {"data arrival time" "\x02"} $block] "\x02"] 0]
            set found [regexp -all -inline -line {[\^v] (\S+) \([A-Za-z0-9_]+\)\s*$} $data]
            if {![llength $found]} { error "no data pin in a violated path of $name" }
            dict set pins [lindex $found end] 1
        }
    }
    return [dict keys $pins]
}

remove_fillers
set before [cell_state $block]
set before_nets [dict create]
foreach inst [$block getInsts] {
    set names {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
    dict set before_nets [$inst getName] $names
}
global_route -start_incremental
set eco_pins [signoff_hold_pins $signoff_dir/timing]
foreach name $eco_pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "sign-off endpoint $name is not one pin of this design" }
    insert_buffer -buffer_cell $port_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
group_new_buffers $flow_dir/groups_eco.rpt

# Only new and resized cells move: the others are held while legalizing.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

set after [cell_state $block]
set changed 0
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
# A removed buffer joins its two nets, so the nets it touched count too.
set removed 0
foreach name [dict keys $before] {
    if {[dict exists $after $name]} continue
    incr removed
    foreach net_name [dict get $before_nets $name] {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net_name $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
with_output_to_variable text { detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1 }
puts $text
set violations [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $violations]} { error "detailed route printed no violation count" }
set violations [lindex $violations end]
filler_placement $fill_cells
check_placement -verbose

set report [open $report_name a]
puts $report [format "%-28s %10d" "sign-off hold endpoints" [llength $eco_pins]]
puts $report [format "%-28s %10d" "cells changed or added" $changed]
puts $report [format "%-28s %10d" "cells removed" $removed]
puts $report [format "%-28s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-28s %10d" "router violations" $violations]
close $report
if {$violations > 0} { error "the ECO route leaves $violations violations" }

save_stage 9_eco
write_verilog $flow_dir/9_eco.v

# The router's estimate on the new wires, for a first look before sign-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_slack $report_name $timing_modes $timing_corners "after the ECO, router's extraction"
