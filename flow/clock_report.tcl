# ------------------------------------------------------------------------------
# clock_report.tcl    Skew, port-register spread and clock slew by corner
# ------------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late,
# which leaves the derates out of the spread.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc clock_slew {pin corner} {
    with_output_to_variable text { report_slews -corner $corner -digits 3 $pin }
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return [expr {max($rise, $fall)}]
    }
    return ""
}

# Registers that start a path to an output or end one from an input. Ports
# held by case analysis or bounded apart (resets, scan) carry no budget in
# functional mode and are passed over.
proc port_registers {skipped} {
    set cells {}
    set inputs  [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    foreach pattern $skipped {
        set inputs  [lsearch -all -inline -not -glob $inputs $pattern]
        set outputs [lsearch -all -inline -not -glob $outputs $pattern]
    }
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        if {[string first / [get_full_name $pin]] < 0} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
        if {[string first / [get_full_name $pin]] < 0} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    lsort -unique $cells
}

# Clock gates are cells of the tree, not sinks, so they are reported apart.
# Writes one block per clock and corner, and returns the worst figures as a
# dict: skew (all sinks), spread (port registers from the mean of the
# registers) and slew (clock pins, on the slew corner).
proc report_clock_tree {file_name clocks corners slew_corner skipped} {
    global sram_clock_pins
    set report [open $file_name w]
    set worst [dict create skew 0.0 spread 0.0 slew 0.0]
    set on_ports [port_registers $skipped]

    foreach clock $clocks {
        # A write clock pin has no clock-to-output arc, so it is no register
        # pin to the timer, and the SRAM pins are taken by name.
        set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        set names [lmap pin $sinks { get_full_name $pin }]
        foreach macro [[ord::get_db_block] getInsts] {
            if {![[$macro getMaster] isBlock]} continue
            foreach name $sram_clock_pins {
                set pin [get_pins -quiet [$macro getName]/$name]
                if {$pin eq "" || [get_full_name $pin] in $names} continue
                if {[clock_arrival $pin $clock [lindex $corners 0]] ne ""} { lappend sinks $pin }
            }
        }
        set gates {}
        foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
            set pin [get_pins [get_full_name $cell]/CLK]
            if {[clock_arrival $pin $clock [lindex $corners 0]] ne ""} { lappend gates $pin }
        }
        if {![llength $sinks]} { error "clock $clock reaches no sink" }

        foreach corner $corners {
            set arrivals {}
            set registers {}
            foreach pin $sinks {
                set time [clock_arrival $pin $clock $corner]
                if {$time eq ""} { error "no arrival of $clock at [get_full_name $pin] ($corner)" }
                lappend arrivals $time
                if {![get_property [get_cells -of_objects $pin] is_macro]} { dict set registers $pin $time }
            }
            set arrivals [lsort -real $arrivals]
            set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
            set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]

            set spread 0.0
            set spread_pin ""
            set port_count 0
            dict for {pin time} $registers {
                if {[get_full_name [get_cells -of_objects $pin]] ni $on_ports} continue
                incr port_count
                if {abs($time - $mean) > $spread} {
                    set spread [expr {abs($time - $mean)}]
                    set spread_pin [get_full_name $pin]
                }
            }

            set gate_times [lmap pin $gates { clock_arrival $pin $clock $corner }]
            set gate_times [lsort -real [lsearch -all -inline -not $gate_times ""]]

            puts $report [format "%-10s %-3s  sinks %6d  latency %7.1f .. %7.1f  mean %7.1f  skew %6.1f ps" \
                $clock $corner [llength $sinks] [lindex $arrivals 0] [lindex $arrivals end] $mean $skew]
            puts $report [format "%-10s %-3s  port registers %5d  farthest from mean %6.1f ps  %s" \
                $clock $corner $port_count $spread $spread_pin]
            if {[llength $gate_times]} {
                puts $report [format "%-10s %-3s  clock gates %5d  latency %7.1f .. %7.1f ps" \
                    $clock $corner [llength $gate_times] [lindex $gate_times 0] [lindex $gate_times end]]
            }
            if {$clock eq [lindex $clocks 0]} {
                dict set worst skew [expr {max([dict get $worst skew], $skew)}]
            }
            dict set worst spread [expr {max([dict get $worst spread], $spread)}]
        }

        set slew 0.0
        set slew_pin ""
        foreach pin [concat $sinks $gates] {
            set value [clock_slew $pin $slew_corner]
            if {$value ne "" && $value > $slew} {
                set slew $value
                set slew_pin [get_full_name $pin]
            }
        }
        puts $report [format "%-10s %-3s  largest clock pin slew %6.1f ps  %s" $clock $slew_corner $slew $slew_pin]
        dict set worst slew [expr {max([dict get $worst slew], $slew)}]
    }
    close $report
    return $worst
}

# Clock cells by the region they stand in
proc count_clock_cells {} {
    set counts [dict create primary 0 shadow 0 band 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_added_cell $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set group [unit_group $inst]
        dict incr counts [expr {$group eq "" ? "band" : $group}]
    }
    return $counts
}
