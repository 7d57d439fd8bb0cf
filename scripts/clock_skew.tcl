# ------------------------------------------------------------------------------
# clock_skew.tcl    core_clk skew and port-register spread at SS and FF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] check_common.tcl]

set check        clock-skew
set corners      {SS FF}
set skew_limit   80.0
set spread_limit 62.5
set core_inputs  {dec_valid dec_warp[*] dec_instr[*] iss_ready wb_valid wb_warp[*] wb_reg[*]
                  br_valid br_warp[*] br_taken_mask[*] br_fallthrough_pc[*]}
set core_outputs {dec_ready[*] iss_valid iss_warp[*] iss_instr[*] iss_mask[*] iss_redirect
                  iss_redirect_pc[*] wb_ready br_ready fault_flag}

# ==============================================================================
# Layout, views and clocks
# ==============================================================================

define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_layout $check $::env(CLOCK_DEF)
set block [ord::get_db_block]

set tree_nets 0
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { incr tree_nets } }
if {$tree_nets < 2} { abort $check "no clock tree in this layout ($tree_nets clock nets)" }

# Only the clocks and the functional case analysis are read, without port
# budgets or derates, so the arrivals are the tree's own.
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_disable_timing -from A1 -to Y [get_cells u_clk_rst.u_ring_clock_mux.u_mux]

# ==============================================================================
# Parasitics
# ==============================================================================

# CLOCK_SPEF_DIR names the parasitics of a sign-off run on this DEF. Without
# it, the newest sign-off run's SPEF is read when it is younger than the DEF,
# one file a corner where the names tell the corner apart.
set spef_files {}
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
    foreach corner $corners {
        set file $::env(CLOCK_SPEF_DIR)/$corner.spef
        if {![file isfile $file]} { abort $check "$file is missing" }
    }
    set spef_files [glob $::env(CLOCK_SPEF_DIR)/*.spef]
} else {
    foreach file [glob -nocomplain build/signoff/*/parasitics/*.spef] {
        if {[file mtime $file] >= [file mtime $::env(CLOCK_DEF)]} { lappend spef_files $file }
    }
    set spef_files [lsort -command {apply {{a b} { expr {[file mtime $b] - [file mtime $a]} }}} $spef_files]
}
if {[llength $spef_files]} {
    set run_dir [file dirname [lindex $spef_files 0]]
    foreach corner $corners {
        set chosen [lindex $spef_files 0]
        foreach file [glob $run_dir/*.spef] {
            if {[string match -nocase "*$corner*" [file tail $file]]} { set chosen $file }
        }
        read_spef -corner $corner $chosen
        info_line $check "parasitics $corner" $chosen
    }

    # A SPEF that misses a clock net would leave that net ideal, so every
    # tree net must be annotated. A net of any kind left out means a SPEF of
    # another layout.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set bare_clock {}
    set bare_other 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { lappend bare_clock $name } else { incr bare_other }
    }
    verdict $check "clock nets in the SPEF" [expr {[llength $bare_clock] == 0 && $bare_other == 0}] \
        "[llength $bare_clock] clock nets unannotated [lrange $bare_clock 0 2], $bare_other other nets"
} else {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    info_line $check "parasitics" "estimated from placement, clock wires as $clock_wire_layer (no SPEF of this layout)"
}

# ==============================================================================
# Sinks and port registers
# ==============================================================================

# A write clock pin has no clock-to-output arc, so the timer lists only some
# SRAM clock pins as register pins. Every SRAM pin is taken by name instead,
# and the registers' mean leaves the macros out.
proc rise_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
    return ""
}

set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] } }
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { lappend registers $pin }
}
set sinks $registers
set sram_pins 0
foreach macro $macros {
    set inst [$block findInst $macro]
    foreach name $sram_clock_pins {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {$pin eq "" || [rise_arrival $pin [lindex $corners 0]] eq ""} continue
        lappend sinks $pin
        incr sram_pins
    }
}
if {[llength $registers] == 0} { abort $check "core_clk reaches no register" }

set register_cells {}
foreach pin $registers { dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin }
set port_cells {}
foreach pin [get_fanout -from [get_ports $core_inputs] -endpoints_only] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $register_cells $cell]} { dict set port_cells $cell 1 }
}
foreach pin [get_fanin -to [get_ports $core_outputs] -startpoints_only] {
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $register_cells $cell]} { dict set port_cells $cell 1 }
}
info_line $check "core_clk sinks" \
    "[llength $registers] registers, $sram_pins SRAM clock pins, [dict size $port_cells] port registers"
if {[dict size $port_cells] == 0} { abort $check "no port register found" }

# ==============================================================================
# Skew and spread by corner
# ==============================================================================

foreach corner $corners {
    set arrivals {}
    set register_sum 0.0
    foreach pin $sinks {
        set time [rise_arrival $pin $corner]
        if {$time eq ""} { abort $check "no core_clk arrival at [get_full_name $pin] ($corner)" }
        lappend arrivals [list $time [get_full_name $pin]]
    }
    foreach pin $registers {
        set register_time([get_full_name $pin]) [rise_arrival $pin $corner]
        set register_sum [expr {$register_sum + $register_time([get_full_name $pin])}]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early_time early_pin
    lassign [lindex $arrivals end] late_time late_pin
    set skew [expr {$late_time - $early_time}]
    set mean [expr {$register_sum / [llength $registers]}]

    set spread 0.0
    set spread_pin ""
    dict for {cell pin} $register_cells {
        if {![dict exists $port_cells $cell]} continue
        set offset [expr {abs($register_time([get_full_name $pin]) - $mean)}]
        if {$offset > $spread} {
            set spread $offset
            set spread_pin [get_full_name $pin]
        }
    }

    info_line $check "latency $corner" [format "%.1f to %.1f ps, register mean %.1f ps" $early_time $late_time $mean]
    verdict $check "skew $corner" [expr {$skew <= $skew_limit}] \
        [format "%.1f ps (at most %.1f), %s to %s" $skew $skew_limit $early_pin $late_pin]
    verdict $check "port registers off the mean $corner" [expr {$spread <= $spread_limit}] \
        [format "%.1f ps (at most %.1f), %s" $spread $spread_limit $spread_pin]
}

finish $check
