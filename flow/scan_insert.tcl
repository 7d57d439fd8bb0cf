# ------------------------------------------------------------------------------
# scan_insert.tcl    Replacement of every flop by its scan twin
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

open_stage 2_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# ==============================================================================
# DFFHQNxN to SDFHxN
# ==============================================================================

# The twins differ in their terminals, so each flop is rebuilt under its own
# name and group. SI is tied to the flop's own QN until the chains are
# stitched after global placement, which keeps the placer free of chain wires.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name  [$inst getName]
    set group [$inst getGroup]
    set pins  {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $pins QN]
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low.
# Each takes scan_en instead, as the RTL's own gates do, so that its
# registers shift. A tie cell left without loads goes.
set gates_joined 0
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_joined
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        if {![string match "TIELO*" [[$driver getMaster] getName]]} {
            error "clock gate [$inst getName] had its test enable on [$net getName], driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
        incr ties_removed
    }
    odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "clock gate [$inst getName] has no scan_en on its test enable"
    }
}

global_connect

set report [open $flow_dir/scan_insert.rpt w]
puts $report [format "%-24s %8d" "flops replaced" $swapped]
puts $report [format "%-24s %8d" "clock gates joined to scan_en" $gates_joined]
puts $report [format "%-24s %8d" "tie cells removed" $ties_removed]
foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
        puts $report "not replaced: [$inst getName] [[$inst getMaster] getName]"
    }
}
close $report

save_stage 3_scan
