# ------------------------------------------------------------------------------
# outline.tcl    Die aspect and utilization of a layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set check              outline
set target_aspect      1.6
set aspect_margin      0.002
set target_utilization 0.53
set utilization_margin 0.005

read_layout $check $::env(CHECK_DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==============================================================================
# Aspect
# ==============================================================================

set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
verdict $check "die aspect" [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "%.4f (%.3f x %.3f um, %.1f within %.3f)" $aspect $die_w $die_h $target_aspect $aspect_margin]

# ==============================================================================
# Utilization
# ==============================================================================

# The outline is sized for the synthesized cells and macros, which the
# floorplan step records. Scan flops, taps, tree and repair cells come on top
# of it, so their share is reported and not held to the target.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synthesized ""
if {[file isfile $::env(CHECK_FLOORPLAN_REPORT)]} {
    set file [open $::env(CHECK_FLOORPLAN_REPORT)]
    foreach line [split [read $file] "\n"] {
        regexp {^synthesized area\s+([0-9.]+)} $line -> synthesized
    }
    close $file
}
if {$synthesized eq ""} {
    verdict $check "utilization at synthesis" 0 "no synthesized area in $::env(CHECK_FLOORPLAN_REPORT)"
} else {
    set utilization [expr {$synthesized / $core_area}]
    verdict $check "utilization at synthesis" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        [format "%.1f%% (%.1f um2 over a core of %.1f um2, %.0f%% within %.1f points)" [expr {100 * $utilization}] \
             $synthesized $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
}

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "DECAP*" [$master getName]]} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
info_line $check "utilization of this layout" \
    [format "%.1f%% (cells and macros, without taps, fill and decaps)" [expr {100 * $placed_area / $core_area}]]

finish $check
