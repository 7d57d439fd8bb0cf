# ------------------------------------------------------------------------------
# slack_report.tcl    Slack by mode and corner, cell mix and area
# ------------------------------------------------------------------------------

# One line a scene. Returns the worst setup and hold slack over all scenes.
proc report_slack {file_name modes corners {title ""}} {
    set report [open $file_name a]
    if {$title ne ""} { puts $report "== $title" }
    puts $report [format "%-6s %-3s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    set worst [dict create setup 1e9 hold 1e9]
    foreach mode $modes {
        foreach corner $corners {
            set scene [scene_name $mode $corner $modes]
            set setup [worst_slack -max -scene $scene]
            set hold  [worst_slack -min -scene $scene]
            puts $report [format "%-6s %-3s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
                $setup [total_negative_slack -max -scene $scene] \
                $hold  [total_negative_slack -min -scene $scene]]
            dict set worst setup [expr {min([dict get $worst setup], $setup)}]
            dict set worst hold  [expr {min([dict get $worst hold], $hold)}]
        }
    }
    close $report
    return $worst
}

# Standard cells by threshold voltage, buffers and area. Taps, fill and
# macros are left out of the counts.
proc report_cell_mix {file_name {title ""}} {
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set buffers 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[regexp {^(BUF|HB)} $name]} { incr buffers }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set report [open $file_name a]
    if {$title ne ""} { puts $report "== $title" }
    puts $report [format "%-24s %10d" "standard cells" $cells]
    puts $report [format "%-24s %10d" "buffers" $buffers]
    dict for {vt count} $counts {
        puts $report [format "%-24s %10d %6.1f%%" "${vt}VT cells" $count [expr {100.0 * $count / $cells}]]
    }
    puts $report [format "%-24s %10.1f um2" "standard cell area" $area]
    close $report
    return [expr {100.0 * [dict get $counts SL] / $cells}]
}
