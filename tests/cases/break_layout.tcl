# ------------------------------------------------------------------------------
# break_layout.tcl    Broken copies of a checkpoint for the flow checks
# ------------------------------------------------------------------------------

source flow/stage.tcl

read_views
read_db $flow_dir/5_stitch.odb
set block [ord::get_db_block]
set case  $::env(BREAK_CASE)

if {$case eq "overlapping_macro"} {
    # The primary stack SRAM moved onto a bank of the same copy
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_primary.u_stack.*" $name] && [[$inst getMaster] isBlock]} { set stack $inst }
        if {[string match "u_primary.u_ibuf.*" $name] && [[$inst getMaster] isBlock]} { set bank $inst }
    }
    $stack setPlacementStatus PLACED
    $stack setLocation {*}[$bank getLocation]
    $stack setPlacementStatus FIRM
} elseif {$case eq "open_supply"} {
    # One cell loses its VDD connection
    foreach inst [$block getInsts] {
        if {[string match "u_primary.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            [$inst findITerm VDD] disconnect
            break
        }
    }
} else {
    error "unknown case $case"
}

write_db $::env(BREAK_DB)
