# ------------------------------------------------------------------------------
# ir_estimate.tcl    Static drop of the routed design for one activity case
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

proc fail {reason} {
    puts "FAIL  ir-estimate: [format %-34s {check ran}] $reason"
    exit 1
}

proc optional_env {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set case           $::env(IR_ESTIMATE_CASE)
set work           $::env(IR_ESTIMATE_DIR)
set saif           $::env(IR_ESTIMATE_SAIF)
set saif_scope     $::env(IR_ESTIMATE_SCOPE)
set spef           [optional_env IR_ESTIMATE_SPEF ""]
set macro_view_dir [optional_env MACRO_VIEW_DIR build/macro_views]
set supply         [optional_env IR_SUPPLY_V 0.70]
set layout_db      [optional_env IR_ESTIMATE_ODB $flow_dir/final.odb]
if {$case ni {virus virus_flops toggle30}} { fail "IR_ESTIMATE_CASE must be virus, virus_flops or toggle30, not $case" }

foreach path [list $layout_db $saif $work/inputs.txt] {
    if {![file isfile $path]} { fail "$path is missing" }
}
set case_dir $work/$case
file delete -force $case_dir
file mkdir $case_dir
set summary [open $case_dir/summary.txt w]
puts $summary "case $case"

# ==============================================================================
# Views at the typical corner
# ==============================================================================

# The SRAMs draw the specification's fixed power, so their Liberty is the
# copy without power groups.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs TT] {
    if {[string match fake* [file tail $lib]]} {
        set lib $macro_view_dir/[file tail $lib]
        if {![file isfile $lib]} { fail "$lib is missing (make macro-views)" }
    }
    read_liberty $lib
}
read_db $layout_db
puts $summary "layout $layout_db"
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_script

if {$spef ne ""} {
    if {![file isfile $spef]} { fail "$spef is missing" }
    read_spef $spef
    puts $summary "parasitics read_spef $spef"
} else {
    estimate_parasitics -placement
    puts $summary "parasitics estimate_parasitics -placement"
}

# ==============================================================================
# Feed points, SRAM power and sheet resistance
# ==============================================================================

set feeds   {}
set sram_mw {}
set sheets  {}
set handle [open $work/inputs.txt]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^feed (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> net layer x y]} {
        dict lappend feeds $net [list $layer $x $y]
    } elseif {[regexp {^sram (\S+) ([0-9.]+)$} $line -> master milliwatts]} {
        dict set sram_mw $master $milliwatts
    } elseif {[regexp {^sheet (\S+) ([0-9.]+)$} $line -> layer ohms]} {
        dict set sheets $layer $ohms
    } else {
        fail "unparsed line $number of $work/inputs.txt: $line"
    }
}
close $handle
foreach net_name {VDD VSS} {
    if {![dict exists $feeds $net_name]} { fail "no feed points of $net_name in $work/inputs.txt" }
}

# ==============================================================================
# Feed points as the supply pins
# ==============================================================================

# The whole-strap pins of the abstract would feed every M9 strap along its
# length. The sources are 2 um squares at the bump feed points instead, so
# the drop along the mesh from each pad is seen.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {round($dbu * 1.0)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} { fail "no pin of $net_name" }
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend straps [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
    set bterm [lindex [$net getBTerms] 0]
    foreach point [dict get $feeds $net_name] {
        lassign $point layer_name x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { fail "no layer $layer_name for the feed point ($x, $y) of $net_name" }
        set x0 [expr {round($x * $dbu) - $half}]
        set y0 [expr {round($y * $dbu) - $half}]
        set x1 [expr {$x0 + 2 * $half}]
        set y1 [expr {$y0 + 2 * $half}]
        set landed 0
        foreach strap $straps {
            lassign $strap strap_layer left bottom right top
            if {$strap_layer eq $layer_name && $x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                set landed 1
                break
            }
        }
        if {!$landed} { fail "feed point ($x, $y) of $net_name lies off its $layer_name straps" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
    }
    puts $summary "sources $net_name [llength [dict get $feeds $net_name]]"
}

# ==============================================================================
# Layer resistance
# ==============================================================================

# The platform's RC script gives M1 to M7 and the vias but leaves M8 and M9,
# which carry the mesh alone, at zero. Those two take the sheet resistance
# of the kit's extraction rules.
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![dict exists $sheets $name]} continue
    if {[$layer getResistance] <= 0.0} {
        $layer setResistance [dict get $sheets $name]
        set origin rules
    } else {
        set origin script
    }
    puts $summary [format "resistance %s %.5f %s" $name [$layer getResistance] $origin]
}
foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $name] getResistance] <= 0.0} { fail "$name has no resistance" }
}

# ==============================================================================
# Activity
# ==============================================================================

# Flop outputs, without the SRAMs' read data
set core_period [get_property [get_clocks core_clk] period]
set register_outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
    if {![dict exists $sram_mw [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_outputs $pin
    }
}
if {![llength $register_outputs]} { fail "no flop outputs in the design" }

read_saif -scope $saif_scope $saif

# The virus case reads every pin's activity. The virus_flops case reads that
# of the ports, the SRAM pins and the flop outputs, and the toggle30 case
# that of the ports and the SRAM pins, after which every flop output gets
# 0.3 transitions a core cycle. The timer carries activity forward through
# each gate from its Liberty function: the output's transition density is
# the sum over the inputs of each input's density times the probability
# that the input decides the output, with the inputs taken as independent.
# A flop output takes its D input's density, up to one change per active
# clock edge. A clock gate's output is the clock ANDed with the enable, so
# a gated branch runs at the enable's propagated probability. Nothing has a
# delay, so no glitch is counted.
if {$case eq "toggle30"} {
    set_power_activity -pins $register_outputs -activity 0.3 -duty 0.5 -clock core_clk
}

set expected [expr {$case eq "toggle30" ? "user" : "saif"}]
set annotated 0
set toggles 0.0
foreach pin $register_outputs {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq $expected} { incr annotated }
    set toggles [expr {$toggles + $density * $core_period * 1e-12}]
}
set register_count [llength $register_outputs]
puts $summary "register_outputs $register_count"
puts $summary "annotated $annotated"
puts $summary [format "flop_toggle %.6f" [expr {$toggles / $register_count}]]
if {$annotated < 0.9 * $register_count} {
    fail [format "%s: %d of %d flop outputs annotated, at least 90%% needed" $case $annotated $register_count]
}

# ==============================================================================
# Power of each instance
# ==============================================================================

report_power > $case_dir/power.rpt

# Each SRAM draws its fixed figure plus the switching of the nets that its
# outputs drive, as in sign-off.
set scene [lindex [sta::scenes] 0]
set cell_watts 0.0
set cell_count 0
set sram_watts 0.0
set sram_net_watts 0.0
set sram_count 0
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} continue
    set master [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $sram_mw $master]} {
        set sram_net_watts [expr {$sram_net_watts + $watts}]
        set watts [expr {$watts + 1e-3 * [dict get $sram_mw $master]}]
        set sram_watts [expr {$sram_watts + $watts}]
        incr sram_count
    } else {
        set cell_watts [expr {$cell_watts + $watts}]
        incr cell_count
    }
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
}
puts $summary [format "cell_mw %.6f %d" [expr {1e3 * $cell_watts}] $cell_count]
puts $summary [format "sram_mw %.6f %d %.6f" [expr {1e3 * $sram_watts}] $sram_count [expr {1e3 * $sram_net_watts}]]

# ==============================================================================
# Static drop
# ==============================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -source_type FULL -voltage_file $case_dir/$net_name.voltage.csv
}

puts $summary "done"
close $summary
puts "ir-estimate: $case written to $case_dir"
