# ------------------------------------------------------------------------------
# separation.tcl    Least distance between a primary and a shadow cell
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set check            separation
set least_separation 5.0
set bin_size         5.0
set physical_types   {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

read_layout $check $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Copy membership
# ==============================================================================

# The rule of the floorplan check: a cell belongs to a copy by its instance
# path. A cell outside the unit instances (top-level glue, or added by
# layout) belongs to the copy of every cell it finally drives, or of its
# driver when it only drives ports. Every other cell is shared.
proc unit_copy {inst} {
    set name [$inst getName]
    if {[string match "u_primary.*" $name]} { return primary }
    if {[string match "u_shadow.*" $name]} { return shadow }
    return shared
}

proc added_cell {inst} {
    global physical_types
    set master [$inst getMaster]
    expr {![string match "u_*" [$inst getName]] && ![$master isBlock] && [$master getType] ni $physical_types}
}

proc copies_driven {inst depth} {
    global driven_cache
    set key [$inst getName]
    if {[info exists driven_cache($key)]} { return $driven_cache($key) }
    if {$depth > 64} { return [list shared] }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set copies [expr {[added_cell $load] ? [copies_driven $load [expr {$depth + 1}]] : [list [unit_copy $load]]}]
            foreach copy $copies { if {$copy ni $found} { lappend found $copy } }
        }
    }
    set driven_cache($key) $found
    return $found
}

proc copy_of_driver {inst depth} {
    if {$depth > 64} { return shared }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[added_cell $driver]} { return [copy_of_driver $driver [expr {$depth + 1}]] }
            return [unit_copy $driver]
        }
    }
    return shared
}

set cells(primary) {}
set cells(shadow)  {}
set cells(shared)  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $physical_types} continue
    set copy [unit_copy $inst]
    if {[added_cell $inst]} {
        set found [copies_driven $inst 0]
        if {[llength $found] == 0} { set found [list [copy_of_driver $inst 0]] }
        set copy [expr {[llength $found] == 1 ? [lindex $found 0] : "shared"}]
    }
    lappend cells($copy) $inst
}
info_line $check "cells by copy" \
    "primary [llength $cells(primary)], shadow [llength $cells(shadow)], shared [llength $cells(shared)]"
if {![llength $cells(primary)] || ![llength $cells(shadow)]} { abort $check "a copy has no cells" }

# ==============================================================================
# Least distance
# ==============================================================================

# Shadow cells go into square bins. Primary cells are taken from the lowest
# up, and each searches only the bins within the least distance found so far,
# so the result is exact without comparing every pair.
proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {hypot($dx, $dy)}
}

set bin [expr {round($bin_size * $dbu)}]
set shadow_top ""
foreach inst $cells(shadow) {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            lappend bins($i,$j) [list $corners [$inst getName]]
        }
    }
    if {$shadow_top eq "" || [$box yMax] > $shadow_top} { set shadow_top [$box yMax] }
}

set primary_boxes {}
foreach inst $cells(primary) {
    set box [$inst getBBox]
    lappend primary_boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]]
}
set primary_boxes [lsort -integer -index {0 1} $primary_boxes]

set least ""
set pair {}
foreach entry $primary_boxes {
    lassign $entry corners name
    lassign $corners x0 y0 x1 y1
    if {$least ne "" && $y0 - $shadow_top > $least} continue
    if {$least eq ""} {
        set reach [expr {max(4, ($y0 - $shadow_top) / $bin + 2)}]
    } else {
        set reach [expr {int(ceil(double($least) / $bin)) + 1}]
    }
    for {set i [expr {$x0 / $bin - $reach}]} {$i <= $x1 / $bin + $reach} {incr i} {
        for {set j [expr {$y0 / $bin - $reach}]} {$j <= $y1 / $bin + $reach} {incr j} {
            if {![info exists bins($i,$j)]} continue
            foreach other $bins($i,$j) {
                set gap [box_distance $corners [lindex $other 0]]
                if {$least eq "" || $gap < $least} {
                    set least $gap
                    set pair [list $name [lindex $other 1]]
                }
            }
        }
    }
}

if {$least eq ""} { abort $check "no shadow cell near any primary cell" }
verdict $check "least primary to shadow distance" [expr {[um $least] >= $least_separation}] \
    [format "%.2f um (at least %.1f), %s to %s" [um $least] $least_separation {*}$pair]

finish $check
