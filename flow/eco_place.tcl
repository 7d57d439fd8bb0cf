# ------------------------------------------------------------------------------
# eco_place.tcl    New cells placed among locked start cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $eco_dir/2_sweep.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set new_cells {}
set file [open $eco_dir/new_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "new cell $name is missing" }
    lappend new_cells $inst
}
close $file

# The fill goes back after routing.
remove_fillers

# ==============================================================================
# Seed places
# ==============================================================================

# Each new cell starts at the mean place of the start cells and ports that it
# shares a net with. Cells whose neighbours are all new take their place from
# those on the next pass. Clock, reset and other wide nets don't pull.
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed $name]} continue
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} continue
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "new cell [$inst getName] has no placed neighbour" }
}

# Cells of a copy join its region, so that the copies stay apart.
foreach inst $new_cells {
    foreach region {primary shadow} {
        if {[string match "u_$region.*" [$inst getName]]} {
            [$block findGroup $region] addInst $inst
        }
    }
}

# ==============================================================================
# Legal places with every start cell locked
# ==============================================================================

set seeds [dict create]
foreach inst $new_cells { dict set seeds [$inst getName] [$inst getLocation] }

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters [get_lib_cells $adder_cells] -left $adder_padding -right $adder_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ==============================================================================
# Report
# ==============================================================================

# Each new cell: its move from the seed, and the distance to the farthest
# cell that it drives.
set report [open $eco_dir/placement.rpt w]
puts $report [format "%-60s %-24s %10s %10s %10s %10s" cell master x_um y_um moved_um load_um]
set moved_total 0.0
set load_worst 0.0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lassign [dict get $seeds [$inst getName]] seed_x seed_y
    set moved [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
    set farthest 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isInputSignal]} continue
            lassign [[$other getInst] getLocation] other_x other_y
            set farthest [expr {max($farthest, (abs($x - $other_x) + abs($y - $other_y)) / double($dbu))}]
        }
    }
    set moved_total [expr {$moved_total + $moved}]
    set load_worst [expr {max($load_worst, $farthest)}]
    puts $report [format "%-60s %-24s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $moved $farthest]
}
puts $report [format "new cells %d, mean move from seed %.2f um, farthest load %.2f um" \
    [llength $new_cells] [expr {$moved_total / max(1, [llength $new_cells])}] $load_worst]
close $report
puts "eco_place: [llength $new_cells] cells placed, [llength $locked] start cells locked"

write_db $eco_dir/3_place.odb
