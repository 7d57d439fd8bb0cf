# ------------------------------------------------------------------------------
# eco_paths.tcl    Paths of the keyed fault clear, before and after
# ------------------------------------------------------------------------------

# The flag's output path, its hold term, the clear path and the worst path
# into the changed registers, in func mode. The layout before the ECO has no
# clear selection, so its clear path starts at the single clear pulse.
proc eco_path_report {file_name title} {
    set flag       [get_cells {u_compare.flag*}]
    set clear      [get_cells {u_ring.fault_clear_pulse* u_ring.clear_select_pulse*}]
    set fault_regs [get_cells {u_compare.categories* u_compare.flag* u_compare.log_* u_compare.*_corrected_total*}]
    set ring_regs  [get_cells {u_ring.clear_pending* u_ring.clear_select_* u_ring.control_clear* u_ring.head_flit* u_ring.tail_flit*}]

    set report [open $file_name a]
    puts $report "== $title"
    puts $report [format "%-34s %-4s %10s  %s" path scene "slack ps" endpoint]
    foreach {name scene delay from to} [list \
        "flag to fault_flag"        SS max $flag       [get_ports fault_flag] \
        "flag hold term"            SS max $flag       $flag \
        "clear to fault registers"  SS max $clear      $fault_regs \
        "clear to fault registers"  FF min $clear      $fault_regs \
        "into fault registers"      SS max {}          $fault_regs \
        "into fault registers"      FF min {}          $fault_regs \
        "into ring clear registers" SS max {}          $ring_regs \
        "into ring clear registers" FF min {}          $ring_regs] {
        set from_args [expr {[llength $from] ? [list -from $from] : {}}]
        set paths [find_timing_paths {*}$from_args -to $to -path_delay $delay -scenes $scene \
                       -group_path_count 1 -endpoint_path_count 1]
        # The layout before the ECO has no hold term on the flag.
        if {![llength $paths] && $name eq "flag hold term" && ![llength [get_cells -quiet {u_ring.clear_select_pulse*}]]} {
            puts $report [format "%-34s %-4s %10s  %s" $name $scene "-" "no such path before the ECO"]
            continue
        }
        if {![llength $paths]} { error "no path for '$name' at $scene" }
        set path [lindex $paths 0]
        puts $report [format "%-34s %-4s %10.1f  %s" $name $scene [expr {[get_property $path slack] * 1.0}] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $report
}
