# ------------------------------------------------------------------------------
# check_floorplan.tcl    Placed layout against the floorplan and scan rules
# ------------------------------------------------------------------------------

source flow/settings.tcl

# ==============================================================================
# Targets
# ==============================================================================

set target_utilization  0.53
set utilization_margin  0.005
set target_aspect       1.6
set aspect_margin       0.002
set least_separation    5.0
set target_chains       16
set top_signal_layer    M7
set flush_margin        0.05

set failures 0
set report [open $::env(CHECK_REPORT) w]
proc verdict {rule passed figure} {
    global report failures
    set word [expr {$passed ? "pass" : "FAIL"}]
    if {!$passed} { incr failures }
    puts $report [format "%-4s  %-34s %s" $word $rule $figure]
    puts [format "%-4s  %-34s %s" $word $rule $figure]
}

# ==============================================================================
# Layout
# ==============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ==============================================================================
# Outline and utilization
# ==============================================================================

set aspect [expr {$die_w / $die_h}]
verdict "die aspect" [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
    [format "%.4f (%.3f x %.3f um, target %.1f)" $aspect $die_w $die_h $target_aspect]

# The outline is sized from the synthesized area, which the floorplan step
# records; the placed cells add scan flops, taps and buffers on top of it.
set synthesized ""
set file [open $::env(CHECK_FLOORPLAN_REPORT)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^synthesized area\s+([0-9.]+)} $line -> area]} { set synthesized $area }
}
close $file
if {$synthesized eq ""} {
    verdict "utilization" 0 "no synthesized area in $::env(CHECK_FLOORPLAN_REPORT)"
} else {
    set utilization [expr {$synthesized / $core_area}]
    verdict "utilization" [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
        [format "%.4f (synthesized %.1f um2 over core %.1f um2, target %.2f +- %.3f)" \
             $utilization $synthesized $core_area $target_utilization $utilization_margin]
}
verdict "settings: utilization and aspect" \
    [expr {$core_utilization == $target_utilization && $die_aspect == $target_aspect}] \
    "core_utilization $core_utilization, die_aspect $die_aspect"

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $report [format "info  %-34s %.4f" "placed utilization" [expr {$placed_area / $core_area}]]

# ==============================================================================
# Regions
# ==============================================================================

proc boxes_of {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} { return {} }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc inside {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
    }
    return 0
}

proc touches {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

set primary_boxes [boxes_of primary]
set shadow_boxes  [boxes_of shadow]
verdict "regions present" [expr {[llength $primary_boxes] && [llength $shadow_boxes]}] \
    "primary [llength $primary_boxes] boxes, shadow [llength $shadow_boxes] boxes"

set region_gap ""
foreach a $primary_boxes {
    foreach b $shadow_boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
        set gap [um [expr {hypot($dx, $dy)}]]
        if {$region_gap eq "" || $gap < $region_gap} { set region_gap $gap }
    }
}
verdict "region separation" [expr {$region_gap ne "" && $region_gap >= $least_separation}] \
    [format "%.2f um between the copy regions" [expr {$region_gap eq "" ? 0 : $region_gap}]]

# ==============================================================================
# Copy membership
# ==============================================================================

# A cell belongs to a copy by its instance path. A cell outside the unit
# instances (top-level glue, or added by layout) belongs to the copy of every
# cell it finally drives, or of its driver when it only drives ports. Every
# other cell is shared.
proc unit_copy {inst} {
    set name [$inst getName]
    if {[string match "u_primary.*" $name]} { return primary }
    if {[string match "u_shadow.*" $name]} { return shadow }
    return shared
}
proc added_cell {inst} {
    set master [$inst getMaster]
    expr {![string match "u_*" [$inst getName]] && ![$master isBlock]
          && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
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
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set copy [unit_copy $inst]
    if {[added_cell $inst]} {
        set found [copies_driven $inst 0]
        if {[llength $found] == 0} { set found [list [copy_of_driver $inst 0]] }
        set copy [expr {[llength $found] == 1 ? [lindex $found 0] : "shared"}]
    }
    lappend cells($copy) $inst
}
puts $report [format "info  %-34s primary %d, shadow %d, shared %d" "cells by copy" \
    [llength $cells(primary)] [llength $cells(shadow)] [llength $cells(shared)]]

foreach copy {primary shadow} other {shadow primary} {
    set outside 0
    set example ""
    foreach inst $cells($copy) {
        set box [$inst getBBox]
        if {![inside [set ${copy}_boxes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr outside
            if {$example eq ""} { set example [$inst getName] }
        }
    }
    verdict "$copy cells in their region" [expr {$outside == 0}] "$outside outside $example"
}

set misplaced 0
set example ""
foreach inst $cells(shared) {
    set box [$inst getBBox]
    foreach copy {primary shadow} {
        if {[touches [set ${copy}_boxes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr misplaced
            if {$example eq ""} { set example "[$inst getName] in $copy" }
        }
    }
}
verdict "shared cells in the band" [expr {$misplaced == 0}] "$misplaced in a copy region $example"

# Least distance between a primary and a shadow cell, column by column of
# the separation width (the primary copy lies north of the shadow copy).
set column [expr {round($least_separation * $dbu)}]
foreach inst $cells(primary) {
    set box [$inst getBBox]
    for {set c [expr {[$box xMin] / $column}]} {$c <= [$box xMax] / $column} {incr c} {
        foreach k [list [expr {$c - 1}] $c [expr {$c + 1}]] {
            if {![info exists north_edge($k)] || [$box yMin] < $north_edge($k)} { set north_edge($k) [$box yMin] }
        }
    }
}
foreach inst $cells(shadow) {
    set box [$inst getBBox]
    for {set c [expr {[$box xMin] / $column}]} {$c <= [$box xMax] / $column} {incr c} {
        if {![info exists south_edge($c)] || [$box yMax] > $south_edge($c)} { set south_edge($c) [$box yMax] }
    }
}
set least ""
foreach c [array names south_edge] {
    if {![info exists north_edge($c)]} continue
    set gap [um [expr {$north_edge($c) - $south_edge($c)}]]
    if {$least eq "" || $gap < $least} { set least $gap }
}
verdict "copy separation, cell to cell" [expr {$least ne "" && $least >= $least_separation}] \
    [format "%s um (at least %.1f)" [expr {$least eq "" ? "none" : [format %.2f $least]}] $least_separation]

# ==============================================================================
# Macros
# ==============================================================================

set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
verdict "macro count" [expr {[llength $macros] == 10}] "[llength $macros] (8 fakeregfile_64x64, 2 fakeram_256x64)"

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set example ""
foreach macro $macros {
    set m [$macro getBBox]
    set keepout [list [list [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $halo}] \
                            [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $halo}]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[touches $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr intruders
            if {$example eq ""} { set example "[$inst getName] at [$macro getName]" }
        }
    }
}
verdict "macro keep-outs" [expr {$intruders == 0}] "$intruders cells within $macro_halo um $example"

set core_x0 [$core xMin]; set core_x1 [$core xMax]
set core_y0 [$core yMin]; set core_y1 [$core yMax]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set flush [expr {round($flush_margin * $dbu)}]
foreach macro $macros {
    set name   [$macro getName]
    set box    [$macro getBBox]
    set orient [$macro getOrient]
    set copy   [unit_copy $macro]
    set faults {}
    set kind   [[$macro getMaster] getName]
    if {$kind eq "fakeregfile_64x64" && [regexp {bank\\?\[?([0-3])} $name -> bank]} {
        set wanted [expr {$bank % 2 ? "R0" : "MY"}]
        if {[$box xMax] > $middle_x} { lappend faults "not in the western half" }
    } elseif {$kind eq "fakeram_256x64" && [string match "*u_stack.*" $name]} {
        set wanted R0
        if {[$box xMin] < $middle_x} { lappend faults "not in the eastern half" }
    } else {
        set wanted ""
        lappend faults "unknown macro"
    }
    if {$copy eq "shadow"} { set wanted [dict get {R0 MX MY R180} $wanted] }
    if {$orient ne $wanted} { lappend faults "orientation $orient, not $wanted" }
    if {$copy eq "primary" && $core_y1 - [$box yMax] > $flush} { lappend faults "not flush with the north core edge" }
    if {$copy eq "shadow" && [$box yMin] - $core_y0 > $flush} { lappend faults "not flush with the south core edge" }
    if {$copy eq "shared"} { lappend faults "belongs to neither copy" }
    verdict "macro [string map {u_primary. "" u_shadow. ""} $name] ($copy)" [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join $faults ", "] : "$orient at [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]]"}]
}

# Facing pairs: bank 0 and 1, bank 2 and 3 of each copy, pins into a shared channel
foreach copy {primary shadow} {
    set banks {}
    foreach macro $macros {
        if {[unit_copy $macro] eq $copy && [regexp {bank\\?\[?([0-3])} [$macro getName] -> bank]} {
            dict set banks $bank $macro
        }
    }
    foreach {west east} {0 1 2 3} {
        if {![dict exists $banks $west] || ![dict exists $banks $east]} {
            verdict "$copy banks $west and $east face" 0 "missing"
            continue
        }
        set channel [um [expr {[[[dict get $banks $east] getBBox] xMin] - [[[dict get $banks $west] getBBox] xMax]}]]
        verdict "$copy banks $west and $east face" [expr {$channel > 2.0}] [format "channel %.2f um" $channel]
    }
}

# The shadow mirrors the primary about the core's horizontal centre line
foreach macro $macros {
    if {[unit_copy $macro] ne "primary"} continue
    set twin [$block findInst [string map {u_primary. u_shadow.} [$macro getName]]]
    if {$twin eq "NULL"} { verdict "mirror of [$macro getName]" 0 "no shadow twin"; continue }
    set a [$macro getBBox]
    set b [$twin getBBox]
    set dx [um [expr {abs([$a xMin] - [$b xMin])}]]
    set dy [um [expr {abs(([$a yMax] - $core_y1) + ([$b yMin] - $core_y0))}]]
    verdict "mirror of [string map {u_primary. ""} [$macro getName]]" [expr {$dx < 0.01 && $dy < 0.1}] \
        [format "x off by %.3f um, y off by %.3f um" $dx $dy]
}

# ==============================================================================
# Pins
# ==============================================================================

proc pin_side {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} { return "none" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inner
}
proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set near   [expr {round(20.0 * $dbu)}]
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set side [pin_side $bterm]
    lassign [pin_centre $bterm] x y
    if {[string match "dec_*" $name]} {
        if {$side ne "left" || abs($y - $half_y) > $near} { lappend faults "$name $side" }
    } elseif {[string match "iss_*" $name]} {
        if {$side ne "right" || $y < $half_y} { lappend faults "$name $side" }
    } elseif {[regexp {^(wb_|br_|fault_flag)} $name]} {
        if {$side ne "right" || abs($y - $half_y) > $near} { lappend faults "$name $side" }
    } else {
        if {$side ne "bottom" || abs($x - $middle_x) > round(0.2 * [$die dx])} { lappend faults "$name $side" }
    }
}
verdict "pin sides" [expr {[llength $faults] == 0}] \
    "[expr {$counted - [llength $faults]}] of $counted in place [lrange $faults 0 4]"

# ==============================================================================
# Routing layers
# ==============================================================================

set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
verdict "signal layers setting" [expr {[[$tech findLayer $high_layer] getRoutingLevel] <= $top_number}] \
    "$signal_layers (top allowed $top_signal_layer)"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} { incr high_pins }
        }
    }
}
verdict "pins at or below $top_signal_layer" [expr {$high_pins == 0}] "$high_pins above"

# ==============================================================================
# Bump sites
# ==============================================================================

# Every bump site whose pad overlaps the die has an M9 strap of its own net
# under the pad. The array starts with VDD and alternates in both directions.
proc m9_straps {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]
set half_pad [expr {round($bump_pad / 2.0 * $dbu)}]
set sites 0
set bare {}
for {set i 0} {$bump_offset + $i * $bump_pitch - $bump_pad / 2.0 < $die_w} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch - $bump_pad / 2.0 < $die_h} {incr j} {
        set x [expr {round(($bump_offset + $i * $bump_pitch) * $dbu)}]
        set y [expr {round(($bump_offset + $j * $bump_pitch) * $dbu)}]
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        incr sites
        if {![touches $straps($net) [expr {$x - $half_pad}] [expr {$y - $half_pad}] \
                [expr {$x + $half_pad}] [expr {$y + $half_pad}]]} {
            lappend bare "$net ([um $x], [um $y])"
        }
    }
}
verdict "M9 straps under every bump" [expr {[llength $bare] == 0 && $sites > 0}] \
    "$sites sites, [llength $bare] without a strap of their net [lrange $bare 0 3]"

# ==============================================================================
# Scan chains
# ==============================================================================

set chain_file $::env(CHECK_CHAINS)
set chains {}
set current ""
set file [open $chain_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+([01])} $line -> index region length parity]} {
        set current $index
        dict set chains $index [dict create region $region length $length flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> flop] && $current ne ""} {
        dict with chains $current { lappend flops $flop }
    }
}
close $file

verdict "chain count" [expr {[dict size $chains] == $target_chains && $scan_chains == $target_chains}] \
    "[dict size $chains] chains, setting $scan_chains"

set flops_in_design 0
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} { incr flops_in_design }
}
set flops_on_chains 0
set lengths {}
set wrong_region 0
set example ""
dict for {index chain} $chains {
    set region [dict get $chain region]
    set flops  [dict get $chain flops]
    incr flops_on_chains [llength $flops]
    dict lappend lengths $region [llength $flops]
    if {[llength $flops] != [dict get $chain length]} { incr wrong_region; set example "chain $index length" }
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { incr wrong_region; set example "$name missing"; continue }
        set box [$inst getBBox]
        set here shared
        foreach copy {primary shadow} {
            if {[inside [set ${copy}_boxes] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set here $copy }
        }
        set wanted [expr {$region eq "band" ? "shared" : $region}]
        if {$here ne $wanted} {
            incr wrong_region
            if {$example eq ""} { set example "$name of chain $index in $here" }
        }
    }
}
verdict "every flop on a chain" [expr {$flops_on_chains == $flops_in_design}] \
    "$flops_on_chains on chains, $flops_in_design scan flops"
verdict "chains each in one region" [expr {$wrong_region == 0}] "$wrong_region stray $example"

set spread {}
set balanced 1
dict for {region values} $lengths {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 1} { set balanced 0 }
    lappend spread "$region [llength $values] x $low..$high"
}
verdict "chains balanced in each region" $balanced [join $spread ", "]

# ==============================================================================
# Verdict
# ==============================================================================

puts $report "failures: $failures"
close $report
if {$failures} { error "$failures floorplan rules failed" }
