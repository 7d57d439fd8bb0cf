# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, one region each
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

open_stage 4_global

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Flops by region
# ==============================================================================

set regions {primary shadow band}
foreach region $regions { set flops($region) {} }
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set group  [$inst getGroup]
    set region [expr {$group eq "NULL" ? "band" : [$group getName]}]
    lappend flops($region) $inst
}

# Each region gets at least one chain, and each further chain goes to the
# region whose chains are longest, which sets the shift time.
foreach region $regions {
    if {[llength $flops($region)] == 0} { error "region $region holds no flops" }
    set chains($region) 1
}
for {set count [llength $regions]} {$count < $scan_chains} {incr count} {
    set longest ""
    foreach region $regions {
        set length [expr {int(ceil(double([llength $flops($region)]) / $chains($region)))}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $region
            set longest_length $length
        }
    }
    incr chains($longest)
}

# ==============================================================================
# Order by location
# ==============================================================================

proc flop_x {inst} { lindex [$inst getLocation] 0 }
proc flop_y {inst} { lindex [$inst getLocation] 1 }

# A region's flops are cut into vertical strips of equal count, one per
# chain, and each strip is walked in rows of 5 um, turning at each row.
set row_pitch [expr {round(5.0 * $dbu)}]
set order {}
foreach region $regions {
    set sorted [lsort -command {apply {{a b} {
        expr {[flop_x $a] - [flop_x $b]}
    }}} $flops($region)]
    set total [llength $sorted]
    set start 0
    for {set strip 0} {$strip < $chains($region)} {incr strip} {
        set size [expr {$total / $chains($region) + ($strip < $total % $chains($region) ? 1 : 0)}]
        set members [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size

        set rows {}
        foreach inst $members { dict lappend rows [expr {[flop_y $inst] / $row_pitch}] $inst }
        set walk {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -command {apply {{a b} { expr {[flop_x $a] - [flop_x $b]} }}} [dict get $rows $row]]
            if {$turn} { set line [lreverse $line] }
            set walk [concat $walk $line]
            set turn [expr {!$turn}]
        }

        # A synchronizer stage must not end a chain, where it would drive a port.
        for {set last [expr {[llength $walk] - 1}]} {$last > 0} {incr last -1} {
            if {![string match $sync_pattern [[lindex $walk $last] getName]]} break
        }
        if {$last < [llength $walk] - 1} {
            set tail [lindex $walk $last]
            set walk [concat [lreplace $walk $last $last] [list $tail]]
        }
        lappend order [list $region $walk]
    }
}

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Every port that switches gets its own buffer, placed by the scan flop that it
# serves until the placer moves it.
proc port_buffer {name from_net to_net near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $to_net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set index 0
foreach chain $order {
    lassign $chain region walk
    set in_net  [port_net "scan_in\[$index\]"]
    set first   [odb::dbNet_create $block "scan_in_buffered_$index"]
    port_buffer "scan_in_buffer_$index" $in_net $first [lindex $walk 0]
    set previous $first
    foreach inst $walk {
        move_pin [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL. Its port leaves the constant net for a
    # buffer behind the last flop of the chain.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    $bterm connect $out_net
    port_buffer "scan_out_buffer_$index" $previous $out_net [lindex $walk end]
    incr index
}

# Constant drivers left without loads, the kept buffers of scan_out among them
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
        }
    }
}

# ==============================================================================
# Groups and chain list
# ==============================================================================

keep_port_buffers
group_new_buffers $flow_dir/groups_stitch.rpt

write_scan_chains $flow_dir/scan_chains_stitched.txt
save_stage 5_stitch
write_verilog $flow_dir/5_stitch.v
