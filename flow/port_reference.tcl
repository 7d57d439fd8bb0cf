# ------------------------------------------------------------------------------
# port_reference.tcl    Port timing of the routed block from sign-off parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set spef   [file join $::env(VIEW_SPEF_DIR) $corner.spef]
set table  $::env(REFERENCE_TABLE)

# One corner a session, the full routed netlist and the parasitics that
# sign-off judged
read_views $corner
read_db $flow_dir/final.odb
read_spef $spef

# A file from another layout leaves nets partly annotated (STA-1647), which
# read_spef only warns about.
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "$spef does not fit $flow_dir/final.odb: [string trim $annotation]"
}

set ::clock_tree_built 1
read_sdc [file join [file dirname $sdc_func] $mode.sdc]

# ==============================================================================
# Path reports
# ==============================================================================

proc ps {value} { format %.4f $value }

# Each path of a report as a dict: start and end clocks, the pin lines of the
# arrival and the required part, and the lines that a check adds.
proc report_paths {args} {
    sta::with_output_to_variable text {
        report_checks {*}$args -format full_clock_expanded -fields {slew} -digits 4 \
            -group_path_count 1000 -endpoint_path_count 1
    }
    set paths {}
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        set header [lindex [split [string map [list "Path Group: " \x02] $block] \x02] 0]
        set start_part [lindex [split [string map [list "Endpoint: " \x02] $header] \x02] 0]
        set end_part [lindex [split [string map [list "Endpoint: " \x02] $header] \x02] 1]
        set path [dict create start [lindex $start_part 0] end [lindex $end_part 0] \
            start_clock "" end_clock "" end_is_port [string match "*(output port*" $end_part] \
            start_is_port [string match "*(input port*" $start_part] \
            start_rising [string match "*rising edge-triggered*" $start_part] \
            arrival {} required {} data_arrival "" library "" pessimism 0.0 section arrival launch_edge ""]
        if {[regexp {clocked by ([^)\s]+)} $start_part -> clock]} { dict set path start_clock $clock }
        if {[regexp {clocked by ([^)\s]+)} $end_part -> clock]} { dict set path end_clock $clock }
        foreach line [split $block "\n"] {
            set section [dict get $path section]
            if {$section eq "arrival" && [dict get $path launch_edge] eq "" &&
                [regexp {clock \S+ \((rise|fall) edge\)} $line -> edge]} {
                dict set path launch_edge $edge
            } elseif {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time} $line -> time]} {
                if {$section eq "arrival"} {
                    dict set path data_arrival $time
                    dict set path section required
                }
            } elseif {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library (setup|hold) time} $line -> value]} {
                dict set path library $value
            } elseif {[regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $line -> value]} {
                dict set path pessimism $value
            } elseif {[regexp {data required time} $line]} {
                dict set path section done
            } elseif {$section ne "done" &&
                      [regexp {^\s*(?:(-?\d+\.\d+)\s+)?-?\d+\.\d+\s+(-?\d+\.\d+)\s+([v^])\s+(\S+) \(([^)]+)\)\s*$} \
                           $line -> slew time edge name kind]} {
                dict lappend path $section [list $name $kind $time $edge]
            }
        }
        lappend paths $path
    }
    return $paths
}

# Time of the first line of a pin in a part of a path, or "" if it is absent
proc pin_time {lines name kind} {
    foreach line $lines {
        if {[lindex $line 0] eq $name && [lindex $line 1] eq $kind} { return [lindex $line 2] }
    }
    return ""
}

proc pin_edge {lines name kind} {
    foreach line $lines {
        if {[lindex $line 0] eq $name && [lindex $line 1] eq $kind} { return [lindex $line 3] }
    }
    return ""
}

# ==============================================================================
# Boundary
# ==============================================================================

set clock_ports [dict create]
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { error "clock [get_name $clock] has [llength $sources] sources, one port expected" }
    dict set clock_ports [get_name $clock] [get_name [lindex $sources 0]]
}

proc port_slew {port when transition} {
    get_property [get_ports $port] slew_[expr {$when eq "late" ? "max" : "min"}]_$transition
}

proc port_load {port} {
    set port [get_ports $port]
    expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}
}

# Register clock pin of a path's end, by the cell that the report names
proc end_clock_pin {end} {
    set cells [get_cells -quiet $end]
    if {![llength $cells]} { set cells [get_cells -quiet -of_objects [get_pins -quiet $end]] }
    foreach pin [get_pins -quiet -of_objects $cells] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

# Arrival at each clock port, behind the boundary's driving cell. Paths
# that no constraint bounds are reported without the clock's own lines.
set clock_times [dict create]
foreach {clock clock_port} $clock_ports {
    foreach {when delay} {late max early min} {
        sta::with_output_to_variable text {
            report_checks -from [get_clocks $clock] -path_delay $delay -format full_clock_expanded -digits 4
        }
        if {![regexp -line "^\\s*-?\\d+\\.\\d+\\s+(-?\\d+\\.\\d+) \\^ $clock_port \\(in\\)" $text -> time]} {
            error "no arrival at clock port $clock_port ($when)"
        }
        dict set clock_times "$clock $when" $time
    }
}

set rows {}
set unresolved 0
proc unresolved {what} {
    global rows unresolved
    lappend rows [list unresolved $what - - - - - - -]
    incr unresolved
}

set inputs  [lsort [lmap port [all_inputs] { get_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_name $port }]]
foreach port $inputs  { lappend rows [list port $port input - - - - - -] }
foreach port $outputs { lappend rows [list port $port output - - - - - -] }

# ==============================================================================
# Clock to output
# ==============================================================================

# The arc of the model counts from its clock pin, so the arrival at the
# clock port (the boundary's driving cell) is taken off.
foreach port $outputs {
    foreach {clock clock_port} $clock_ports {
        set late_found [dict create]
        foreach transition {rise fall} {
            foreach {when delay} {late max early min} {
                # An output that only a bound on the late path constrains
                # (scan_out in func) is searched once more without constraints
                # for its early arc.
                set value ""
                set paths [report_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $delay]
                if {![llength $paths] && $when eq "early" && [dict exists $late_found "$clock $transition"]} {
                    set paths [report_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
                        -path_delay $delay -unconstrained]
                }
                foreach path $paths {
                    if {[dict get $path start_clock] ne $clock} continue
                    if {[dict get $path start_is_port]} {
                        unresolved "$port $clock $transition $when starts at input [dict get $path start]"
                        continue
                    }
                    set lines [dict get $path arrival]
                    set clock_time [pin_time $lines $clock_port in]
                    if {$clock_time eq ""} { set clock_time [dict get $clock_times "$clock $when"] }
                    set port_time [pin_time $lines $port out]
                    set edge [dict get $path launch_edge]
                    if {$port_time eq "" || !($edge eq "rise" || ($edge eq "" && [dict get $path start_rising]))} {
                        unresolved "$port $clock $transition $when has no rising clock edge or no output in its path"
                        continue
                    }
                    set arc [expr {$port_time - $clock_time}]
                    if {$value eq "" || ($when eq "late" ? $arc > $value : $arc < $value)} { set value $arc }
                }
                if {$value ne "" && $when eq "late"} { dict set late_found "$clock $transition" 1 }
                if {$value ne ""} {
                    lappend rows [list clock_to_output $clock_port $port $transition $when [ps $value] \
                        [ps [port_slew $clock_port $when rise]] - [ps [port_load $port]]]
                }
            }
        }
    }
}

# ==============================================================================
# Setup and hold of the inputs
# ==============================================================================

# As in the model, a requirement counts from the input pin and the clock pin:
# data delay less clock latency plus the library's check, less the
# reconvergence credit. A latency that the constraint ignores counts as zero.
set clock_names [dict keys $clock_ports]
foreach port $inputs {
    if {$port in [dict values $clock_ports]} continue
    foreach transition {rise fall} {
        foreach {check delay} {setup max hold min} {
            set found [dict create]
            foreach path [report_paths -${transition}_from [get_ports $port] -path_delay $delay] {
                set clock [dict get $path end_clock]
                if {[dict get $path end_is_port]} {
                    unresolved "$port $transition $check ends at output [dict get $path end]"
                    continue
                }
                if {$clock ni $clock_names || [dict get $path library] eq ""} {
                    unresolved "$port $transition $check ends at [dict get $path end] with no clock or no library check"
                    continue
                }
                set clock_port [dict get $clock_ports $clock]
                set pin_time [pin_time [dict get $path arrival] $port in]
                if {$pin_time eq "" || [dict get $path data_arrival] eq ""} {
                    unresolved "$port $transition $check has no input pin or no arrival in its path"
                    continue
                }
                set data [expr {[dict get $path data_arrival] - $pin_time}]
                set capture [dict get $path required]
                if {[llength $capture]} {
                    set clock_time [pin_time $capture $clock_port in]
                    if {$clock_time eq "" || [pin_edge $capture $clock_port in] ne "^"} {
                        unresolved "$port $transition $check has no rising clock port in its capture path"
                        continue
                    }
                    set latency [expr {[lindex $capture end 2] - $clock_time}]
                } else {
                    # A bound that ignores clock latency shows no capture path.
                    # The model holds a clocked check in its place, so the
                    # latency is read at the register's clock pin.
                    set when [expr {$check eq "setup" ? "early" : "late"}]
                    set clock_pin [end_clock_pin [dict get $path end]]
                    if {$clock_pin eq ""} {
                        unresolved "$port $transition $check ends at [dict get $path end] with no clock pin to read"
                        continue
                    }
                    set arrival [get_property $clock_pin arrival_[expr {$when eq "early" ? "min" : "max"}]_rise]
                    set latency [expr {$arrival - [dict get $clock_times "$clock $when"]}]
                }
                set margin [expr {$latency + [dict get $path library] + [dict get $path pessimism] - $data}]
                set value [expr {$check eq "setup" ? -$margin : $margin}]
                if {![dict exists $found $clock] || $value > [dict get $found $clock]} { dict set found $clock $value }
            }
            set when [expr {$check eq "setup" ? "early" : "late"}]
            set pin_when [expr {$check eq "setup" ? "late" : "early"}]
            foreach {clock value} $found {
                set clock_port [dict get $clock_ports $clock]
                lappend rows [list $check $clock_port $port $transition - [ps $value] \
                    [ps [port_slew $clock_port $when rise]] [ps [port_slew $port $pin_when $transition]] -]
            }
        }
    }
}

# ==============================================================================
# Input to output
# ==============================================================================

# Sign-off leaves hold from the resets unchecked by a false path, yet the
# model gives their paths to the outputs an early arc. The hold exceptions of
# the inputs are taken off for this part alone, so that those arcs have a
# figure too.
unset_path_exceptions -hold -from [all_inputs]

foreach port $inputs {
    if {$port in [dict values $clock_ports]} continue
    foreach transition {rise fall} {
        foreach {when delay} {late max early min} {
            set found [dict create]
            foreach path [report_paths -from [get_ports $port] -${transition}_to [all_outputs] -path_delay $delay -unconstrained] {
                if {![dict get $path end_is_port]} continue
                set output [dict get $path end]
                set lines [dict get $path arrival]
                set pin_time [pin_time $lines $port in]
                set port_time [pin_time $lines $output out]
                if {$pin_time eq "" || $port_time eq ""} {
                    unresolved "$port to $output $transition $when has no input or output pin in its path"
                    continue
                }
                set value [expr {$port_time - $pin_time}]
                if {![dict exists $found $output] || ($when eq "late" ? $value > [dict get $found $output] : $value < [dict get $found $output])} {
                    dict set found $output $value
                }
            }
            foreach {output value} $found {
                lappend rows [list combinational $port $output $transition $when [ps $value] \
                    [ps [port_slew $port $when $transition]] - [ps [port_load $output]]]
            }
        }
    }
}

# ==============================================================================
# Table
# ==============================================================================

file mkdir [file dirname $table]
set file [open $table w]
puts $file "# Generated by flow/port_reference.tcl: mode $mode, corner $corner, parasitics $spef, layout $flow_dir/final.odb"
puts $file [join {kind from to transition when value_ps related_slew_ps pin_slew_ps load_ff} "\t"]
foreach row $rows { puts $file [join $row "\t"] }
puts $file "# end of table, [llength $rows] rows"
close $file
puts "port reference $mode $corner: [llength $rows] rows, $unresolved unresolved, in $table"
