# ------------------------------------------------------------------------------
# scan_trace.tcl    Chain order and inversions traced in the netlist
# ------------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# From a net, the scan path runs through buffers and inverters to the SI pin
# of the next flop or to a scan_out port. Returns {target inversions}.
proc next_scan_stop {net} {
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { return [list port:[$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $inst $inversions]
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [output_net $inst] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    return [list "" $inversions]
}

# One header line a chain, then its flops from scan_in to scan_out. Each flop
# stores the complement of what reaches SI at its QN, so a chain's parity is
# its length plus the inverters on its scan path, modulo 2.
proc write_scan_chains {file_name} {
    set block [ord::get_db_block]
    set file [open $file_name w]
    puts $file "# chain region length parity (1: scan_out shows the complement of scan_in)"
    for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set net [$bterm getNet]
        set flops {}
        set inversions 0
        set end ""
        while {$net ne "NULL"} {
            lassign [next_scan_stop $net] stop added
            incr inversions $added
            if {$stop eq ""} { error "chain $index breaks after [llength $flops] flops" }
            if {[string match "port:*" $stop]} { set end [string range $stop 5 end]; break }
            lappend flops $stop
            incr inversions
            if {[llength $flops] > 100000} { error "chain $index does not end" }
            set net [[$stop findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} { error "chain $index ends at '$end'" }
        set group [[lindex $flops 0] getGroup]
        set region [expr {$group eq "NULL" ? "band" : [$group getName]}]
        puts $file "chain $index $region [llength $flops] [expr {$inversions % 2}]"
        foreach inst $flops { puts $file "  [$inst getName]" }
    }
    close $file
}
