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
apply_layout_settings
read_modes $timing_modes $timing_corners

# Sign-off extracts each corner on its own, and its files stand in for the
# router's estimates.
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $timing_corners {
    set files [glob -nocomplain $spef_dir/*$corner*.spef]
    if {[llength $files] != 1} { error "expected one SPEF for $corner in $spef_dir, found [llength $files]" }
    read_spef -corner $corner [lindex $files 0]
}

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
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose

set report [open $report_name a]
puts $report [format "%-28s %10d" "cells changed or added" $changed]
puts $report [format "%-28s %10d" "cells removed" $removed]
puts $report [format "%-28s %10d" "nets routed again" [dict size $touched]]
close $report

save_stage 9_eco
write_verilog $flow_dir/9_eco.v

# The router's estimate on the new wires, for a first look before sign-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_slack $report_name $timing_modes $timing_corners "after the ECO, router's extraction"
