# ------------------------------------------------------------------------------
# group_buffers.tcl    New cells join the copy whose nets they serve
# ------------------------------------------------------------------------------

# Cells outside the unit instances (u_*) are top-level glue or were added by
# layout: port, repair and clock buffers and rebuilt logic. Such a cell joins
# a copy when every cell it finally drives, through further such cells,
# belongs to that copy, or when it only drives ports and its driver does.
# Every other one stays out of both copies and is placed in the band.

proc is_added_cell {inst} {
    if {[string match "u_*" [$inst getName]]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    return [expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc unit_group {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : [$group getName]}
}

# Groups of the cells that a cell finally drives; "" stands for a cell of no
# group, and ports count for nothing.
proc load_groups {inst depth} {
    global load_cache
    set key [$inst getName]
    if {[info exists load_cache($key)]} { return $load_cache($key) }
    set groups {}
    if {$depth > 64} { return [list ""] }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_added_cell $load]} {
                set found [load_groups $load [expr {$depth + 1}]]
            } else {
                set found [list [unit_group $load]]
            }
            foreach group $found { if {$group ni $groups} { lappend groups $group } }
        }
    }
    set load_cache($key) $groups
    return $groups
}

proc driver_group {inst depth} {
    if {$depth > 64} { return "" }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[is_added_cell $driver]} { return [driver_group $driver [expr {$depth + 1}]] }
            return [unit_group $driver]
        }
    }
    return ""
}

proc group_new_buffers {report} {
    global load_cache
    array unset load_cache
    set block [ord::get_db_block]
    set counts [dict create primary 0 shadow 0 band 0]
    foreach inst [$block getInsts] {
        if {![is_added_cell $inst]} continue
        set groups [load_groups $inst 0]
        if {[llength $groups] == 0} { set groups [list [driver_group $inst 0]] }
        set target [expr {[llength $groups] == 1 ? [lindex $groups 0] : ""}]

        set current [unit_group $inst]
        if {$current ne $target} {
            if {$current ne ""} { [$inst getGroup] removeInst $inst }
            if {$target ne ""} { [$block findGroup $target] addInst $inst }
        }
        dict incr counts [expr {$target eq "" ? "band" : $target}]
    }
    set file [open $report w]
    dict for {name count} $counts { puts $file [format "%-10s %8d" $name $count] }
    close $file
}
