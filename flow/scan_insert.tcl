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

global_connect

set report [open $flow_dir/scan_insert.rpt w]
puts $report [format "%-24s %8d" "flops replaced" $swapped]
foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
        puts $report "not replaced: [$inst getName] [[$inst getMaster] getName]"
    }
}
close $report

save_stage 3_scan
