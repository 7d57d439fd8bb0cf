# ------------------------------------------------------------------------------
# eco_sweep.tcl    Gates left without loads removed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $eco_dir/1_cones.odb

set block [ord::get_db_block]

# A gate is dead when none of its outputs reaches an input pin or a port.
# Registers, clock gates, macros and cells without a signal output stay, and
# so does every cell of the clock tree.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILL|DECAP)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

# ==============================================================================
# Sweep until no gate is left dead
# ==============================================================================

set touched [dict create]
set removed {}
set candidates {}
foreach inst [$block getInsts] { lappend candidates [$inst getName] }
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dead $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] 1
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
            }
        }
        lappend removed $name
        odb::dbInst_destroy $inst
    }
    set candidates [lsort -unique $next]
}

# Nets left with no pin at all go too.
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}

set file [open $eco_dir/removed_cells.txt w]
foreach name [lsort $removed] { puts $file $name }
close $file

set file [open $eco_dir/2_sweep.nets w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

puts "eco_sweep: [llength $removed] gates removed, $dropped nets dropped, [dict size $touched] nets touched"
write_db $eco_dir/2_sweep.odb
