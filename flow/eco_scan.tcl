# ------------------------------------------------------------------------------
# eco_scan.tcl    New registers on a clock leaf and a scan chain
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $eco_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Clock roots of the start registers
# ==============================================================================

# A register's root is the first cell behind its clock pin that is not a
# buffer or an inverter of the tree (the ring clock mux, a clock gate), or
# the clock port. Synthesis names the new registers' roots the same way.
set roots [dict create]
proc clock_root {net} {
    global roots
    set start [$net getName]
    if {[dict exists $roots $start]} { return [dict get $roots $start] }
    while 1 {
        if {[llength [$net getBTerms]]} {
            set root "port:[[lindex [$net getBTerms] 0] getName]"
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    dict set roots $start $root
    return $root
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set new_registers {}
set file [open $eco_dir/new_registers.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name root
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "new register $name is missing" }
    lappend new_registers [list $inst $root]
}
close $file
set new_names {}
foreach entry $new_registers { lappend new_names [[lindex $entry 0] getName] }

set candidates [dict create]
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $new_names [$inst getName]] >= 0 || [$inst getGroup] ne "NULL"} continue
    dict lappend candidates [clock_root [[$inst findITerm CLK] getNet]] $inst
}

# ==============================================================================
# Clock leaf, scan enable and chain
# ==============================================================================

# Each new register takes the clock leaf and scan enable of the nearest band
# register on the same root, and follows it in its chain. The next flop's
# scan input moves behind the new register.
set touched [dict create]
set report [open $eco_dir/scan_clock.rpt w]
puts $report [format "%-48s %-48s %10s" register "follows (clock leaf, chain)" distance_um]
foreach entry $new_registers {
    lassign $entry inst root
    if {![dict exists $candidates $root]} { error "no band register on clock root $root" }
    set best ""
    foreach other [dict get $candidates $root] {
        lassign [next_scan_stop [[$other findITerm QN] getNet]] stop inversions
        if {$stop eq "" || [string match "port:*" $stop]} continue
        if {$best eq "" || [distance $inst $other] < [distance $inst $best]} { set best $other }
    }
    if {$best eq ""} { error "no chain register on clock root $root" }

    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $enable

    lassign [next_scan_stop [[$best findITerm QN] getNet]] next inversions
    set next_input [$next findITerm SI]
    set chain_net [$next_input getNet]
    $next_input disconnect
    $next_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net

    foreach net [list $leaf $enable $chain_net [[$inst findITerm QN] getNet]] { dict set touched [$net getName] 1 }
    dict lappend candidates $root $inst
    puts $report [format "%-48s %-48s %10.2f" [$inst getName] [$best getName] [expr {[distance $inst $best] / double($dbu)}]]
}
close $report

write_scan_chains $eco_dir/scan_chains.txt

set file [open $eco_dir/4_scan.nets w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

puts "eco_scan: [llength $new_registers] registers joined to a clock leaf and a chain"
write_db $eco_dir/4_scan.odb
