# ------------------------------------------------------------------------------
# clock_tree.tcl    Clock trees of both copies, band and ring
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] group_buffers.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

open_stage placed $clock_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_layout_settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, but trunks go on M5 (19).
set_wire_rc -clock -layer $clock_wire_layer

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder puts every SRAM on a macro tree of its own, clocked well
# ahead of the registers, so the pins are taken off here and hung on the
# register tree once it stands.
set sram_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} continue
        lappend sram_sinks $iterm
        $iterm disconnect
    }
}

# ==============================================================================
# Flops of inferred clock gates on the tree
# ==============================================================================

# Synthesis puts a gate in front of each small set of flops that share an
# enable, 4 to 7 flops each. The tree builder hung these gates high on trunk
# nets and balanced them coarsely, and skew rose from 54 to 94 ps. The gated
# flops are therefore clocked straight from the root while the tree is
# built, so that they join the leaves like any flop, and each gate goes back
# in afterwards on the leaf that took most of its flops.
set core_clock_net [[$block findBTerm core_clk] getNet]
set gated_sets {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]] || ![string match {*clockgate$*} [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend flops $iterm
    }
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $core_clock_net
    }
    [$inst findITerm CLK] disconnect
    lappend gated_sets [list $inst $gated_net $flops]
}

# ==============================================================================
# Tree
# ==============================================================================

# Skew is bounded and none is spent on purpose, since the port budgets count
# from the mean arrival and the copies must see the same clock. The slew aim
# binds the register pins only, and the tree builder hung clock gates on
# trunk nets that reached 80 ps at the typical corner, so a clock-path slew
# limit for this session covers the gates too.
set_max_transition $clock_path_slew -clock_path [all_clocks]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -useful_skew 0 \
    -max_slew $clock_max_slew

# ==============================================================================
# Tree cells of one region each
# ==============================================================================

proc clock_cell {inst} {
    if {![is_added_cell $inst]} { return 0 }
    set net [output_net $inst]
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

proc sink_region {inst} {
    set group [unit_group $inst]
    expr {$group eq "" ? "band" : $group}
}

proc sink_count {inst} {
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && ![clock_cell [$iterm getInst]]} { incr count }
    }
    return $count
}

# Loads of a tree cell by region. A load that is itself a tree cell counts by
# the one region it serves, or as "mixed" while that is open.
proc loads_by_region {inst served} {
    set loads [dict create]
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![clock_cell $load]} {
            set region [sink_region $load]
        } elseif {[dict exists $served [$load getName]]} {
            set region [dict get $served [$load getName]]
        } else {
            set region mixed
        }
        dict lappend loads $region $iterm
    }
    return $loads
}

# A cell that clocks registers or gates of two regions would leave one copy
# clocked from the band. Working up from the leaves, each minority share of
# such a cell gets a twin on the same input net. A twin starts on its
# original's spot, which keeps the input net as the tree builder balanced it,
# and legalizing then moves it into its region. Cells that drive only other
# tree cells are shared and stay in the band: splitting them too was tried
# and left the band's registers 60 ps early.
proc split_by_region {inst loads} {
    global block dbu served
    set shares {}
    dict for {region iterms} $loads {
        if {$region ne "mixed"} { lappend shares [list $region [llength $iterms]] }
    }
    set regions [lmap share [lsort -integer -decreasing -index 1 $shares] { lindex $share 0 }]
    if {![dict exists $loads mixed]} { dict set served [$inst getName] [lindex $regions 0] }
    set twins 0
    set input_net [[$inst findITerm A] getNet]
    foreach region [lrange $regions 1 end] {
        set pins [lmap iterm [dict get $loads $region] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        set location [lmap value [$inst getLocation] { expr {double($value) / $dbu} }]
        set twin [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins $pins] \
            -location $location -buffer_name clock_${region}_twin -net_name clock_${region}_twin]
        set twin [$block findInst [get_full_name $twin]]
        [$twin findITerm A] disconnect
        [$twin findITerm A] connect $input_net
        [output_net $twin] setSigType CLOCK
        dict set served [$twin getName] $region
        incr twins
    }
    return $twins
}

# A cell that still drives a tree cell of several regions waits for it. Once
# none can be settled, such cells give their sink shares to twins alone and
# keep the tree cells, which leaves them shared.
set split 0
set served [dict create]
set settled [dict create]
set patient 1
while {1} {
    set progress 0
    foreach inst [$block getInsts] {
        if {![clock_cell $inst] || [dict exists $settled [$inst getName]] || [sink_count $inst] == 0} continue
        set loads [loads_by_region $inst $served]
        if {$patient && [dict exists $loads mixed]} continue
        dict set settled [$inst getName] 1
        incr split [split_by_region $inst $loads]
        set progress 1
    }
    if {$progress} {
        set patient 1
    } elseif {$patient} {
        set patient 0
    } else {
        break
    }
}

# ==============================================================================
# Clock gates far from their driver
# ==============================================================================

# The tree builder clocks each gate early from a long trunk net, and a gate at
# its far end sees a slow edge once the net is routed. Such nets get twice the
# width and spacing. A twin of the driver placed among the gates mended the
# edge too, but stretched the trunk so far that other branches came 20 ps
# late.
estimate_parasitics -placement
create_ndr -name clock_wide -width *2 -spacing *2
set wide_nets {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set slew [clock_slew [get_pins [$inst getName]/CLK] $clock_slew_corner]
    if {$slew ne "" && $slew > $gate_slew_aim} { lappend wide_nets [[[$inst findITerm CLK] getNet] getName] }
}
set wide_nets [lsort -unique $wide_nets]
foreach net $wide_nets { assign_ndr -ndr clock_wide -net $net }

# ==============================================================================
# SRAM clock pins on the register tree
# ==============================================================================

group_new_buffers $flow_dir/groups_cts_tree.rpt

# Each SRAM pin gets a buffer of its own beside the macro, driven from the
# input net of the nearest leaf of its copy, so that it sees the registers'
# latency. The pin takes 25 fF at the end of a long wire, so the buffer is the
# strongest of the tree.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Only the free part of the tree serves: a leaf behind a clock gate would
# gate the SRAM too. Buffers that feed clock gates sit a whole gated branch
# higher and are no leaves in this sense.
set free_cells {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![clock_cell $load] || $load in $free_cells} continue
        lappend free_cells $load
        lappend pending [output_net $load]
    }
}

set leaves {}
foreach inst $free_cells {
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_added_cell $load]
            && [string match "SDFH*" [[$load getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}

set sram_index 0
foreach iterm $sram_sinks {
    set macro  [$iterm getInst]
    set region [sink_region $macro]
    set box    [$iterm getBBox]
    set pin_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

    set nearest ""
    foreach leaf $leaves {
        if {[sink_region $leaf] ne $region} continue
        set gap [distance [$leaf getLocation] $pin_xy]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $leaf
            set nearest_gap $gap
        }
    }
    if {$nearest eq ""} { error "no clock leaf in region $region for [$macro getName]" }
    set parent [[$nearest findITerm A] getNet]
    $iterm connect $parent

    # The buffer goes just outside the macro edge that holds the pin.
    set outline [$macro getBBox]
    set margin  [expr {round(1.5 * $dbu)}]
    if {abs([lindex $pin_xy 0] - [$outline xMin]) < abs([lindex $pin_xy 0] - [$outline xMax])} {
        set x [expr {[$outline xMin] - $margin}]
    } else {
        set x [expr {[$outline xMax] + $margin}]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double([lindex $pin_xy 1]) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
        -load_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
        -location $location -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index]
    [output_net [$block findInst [get_full_name $buffer]]] setSigType CLOCK
    incr sram_index
}

# ==============================================================================
# Inferred clock gates back on the leaves
# ==============================================================================

# Each gate moves to the middle of its flops, which the placer may have left
# far from it, and takes the leaf net that clocks most of them. Its flops go
# back behind it, a gate's delay later than the other flops of the leaf.
# Every gate takes the LVT cell of twice the drive (four times where its
# flops lie far apart), which keeps that delay and the slew at its flops
# small, and the tree ends step below hangs the latest gates higher.
set gates_hung 0
set gates_sized 0
set leaf_nets [lmap leaf $leaves { [output_net $leaf] getName }]
foreach gated_set $gated_sets {
    lassign $gated_set gate gated_net flops
    set x 0
    set y 0
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    $gate setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    set votes [dict create]
    foreach iterm $flops {
        set net_name [[$iterm getNet] getName]
        if {[lsearch -exact $leaf_nets $net_name] >= 0} { dict incr votes $net_name }
    }
    set leaf_net ""
    dict for {name count} $votes {
        if {$leaf_net eq "" || $count > $best} {
            set leaf_net $name
            set best $count
        }
    }

    # Flops that the tree builder hung on trunk nets leave no leaf to vote
    # for, and a few leaves reach flops 50 um away. Such a gate takes the
    # nearest leaf of its region.
    if {$leaf_net ne ""} {
        set leaf_driver ""
        foreach pin [[$block findNet $leaf_net] getITerms] {
            if {[$pin isOutputSignal]} { set leaf_driver [$pin getInst] }
        }
        if {[distance [$leaf_driver getLocation] [$gate getLocation]] > $gate_leaf_reach * $dbu} {
            set leaf_net ""
        }
    }
    if {$leaf_net eq ""} {
        set region [sink_region $gate]
        set nearest ""
        foreach leaf $leaves {
            if {[sink_region $leaf] ne $region} continue
            set gap [distance [$leaf getLocation] [$gate getLocation]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $leaf
                set nearest_gap $gap
            }
        }
        if {$nearest eq ""} { error "no clock leaf in region $region for [$gate getName]" }
        set leaf_net [[output_net $nearest] getName]
    }
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $gated_net
    }

    [$gate findITerm CLK] connect [$block findNet $leaf_net]
    incr gates_hung

    set xs {}
    set ys {}
    foreach iterm [concat $flops [list [$gate findITerm GCLK]]] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    foreach {limit master} $gate_drive_by_span {
        if {$span > $limit} {
            $gate swapMaster [$db findMaster $master]
            incr gates_sized
            break
        }
    }
}

# ==============================================================================
# Regions and legal placement
# ==============================================================================

# The tree builder sets the leaf buffers of neighbouring clusters side by
# side, and those rows were the worst spots of the band's drop map. Each leaf
# buffer therefore keeps free sites on either side.
if {$clock_leaf_padding > 0} {
    set_placement_padding -instances [get_cells clkbuf_leaf_*] \
        -left $clock_leaf_padding -right $clock_leaf_padding
}
detailed_placement
group_new_buffers $flow_dir/groups_cts.rpt
check_placement -verbose

# ==============================================================================
# Tree ends by arrival
# ==============================================================================

# The tree builder balances every placement anew, and a small shift of the
# placement left whole gated branches and SRAM pins 15 to 35 ps off the
# register mean. The ends of the free tree (clock gates, SRAM clock buffers
# and leaves that drive no tree cell) whose sinks lie outside the window
# around the mean are therefore hung, round by round, on the tree net near
# them whose arrival brings their sinks closest to the mean. The new driver
# must serve the same region, and a leaf never hangs on another leaf, so the
# copies keep their own leaves and no loop can form. A net that already
# drives clock_rehang_max_loads pins takes no more, and only its driver and
# its flops count as near, not the ends hung on it: with the inferred clock
# gates, ends were plentiful, and nets grew from end to end across 50 um.
proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc end_sinks {inst sink_pins} {
    set sinks {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[clock_cell $load] || [string match "ICG*" [[$load getMaster] getName]]} {
                lappend pending [output_net $load]
            } elseif {[[$load getMaster] isBlock]} {
                lappend sinks [list [pin_name $iterm] 0]
            } elseif {[dict exists $sink_pins [get_full_name [get_pins [pin_name $iterm]]]]} {
                lappend sinks [list [pin_name $iterm] 1]
            }
        }
    }
    return $sinks
}

set ends_moved 0
if {[info exists clock_rehang_window] && $clock_rehang_window > 0} {
    set sink_pins [dict create]
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        dict set sink_pins [get_full_name $pin] 1
    }
    set free_nets [lmap inst $free_cells { output_net $inst }]

    set ends {}
    set leaf_ends [dict create]
    set sinks_of [dict create]
    foreach inst [$block getInsts] {
        set input [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [$input getNet] ni $free_nets} continue
        set leaf [expr {[clock_cell $inst] && [string match "sram_clock_*" [$inst getName]] == 0}]
        if {$leaf} {
            foreach iterm [[output_net $inst] getITerms] {
                if {[$iterm isInputSignal] && [clock_cell [$iterm getInst]]} { set leaf -1; break }
            }
            if {$leaf < 0} continue
            dict set leaf_ends [$inst getName] 1
        }
        set sinks [end_sinks $inst $sink_pins]
        if {![llength $sinks]} continue
        lappend ends [list $inst $input]
        dict set sinks_of [$inst getName] $sinks
    }

    set reach_um      $clock_rehang_reach
    set sram_reach_um 40.0
    set square        [expr {round($reach_um * $dbu)}]
    for {set round 1} {$round <= $clock_rehang_rounds} {incr round} {
        estimate_parasitics -placement
        array unset arrival
        set register_sum 0.0
        set register_count 0
        dict for {name sinks} $sinks_of {
            foreach sink $sinks {
                lassign $sink pin register
                set time [clock_arrival [get_pins $pin] core_clk SS]
                if {$time eq ""} { error "tree ends: no clock at $pin after round [expr {$round - 1}]" }
                set arrival($pin) $time
                if {$register} {
                    set register_sum [expr {$register_sum + $time}]
                    incr register_count
                }
            }
        }
        set mean [expr {$register_sum / $register_count}]

        set outside {}
        foreach end $ends {
            lassign $end inst input
            set times [lsort -real [lmap sink [dict get $sinks_of [$inst getName]] { set arrival([lindex $sink 0]) }]]
            set first [lindex $times 0]
            set last  [lindex $times end]
            set excess [expr {max($last - $mean - $clock_rehang_window, $mean - $clock_rehang_window - $first)}]
            if {$excess > 0} { lappend outside [list $excess $inst $input $first $last] }
        }
        if {![llength $outside]} break

        # Tree nets by region and by square of the reach
        array unset bucket
        array unset net_region
        array unset net_driver
        foreach net $free_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set net_driver($net) [$iterm getInst] }
            }
            set net_region($net) [sink_region $net_driver($net)]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ([clock_cell $load] || [string match "ICG*" [[$load getMaster] getName]])} continue
                lassign [pin_xy $iterm] x y
                lappend bucket([expr {$x / $square}],[expr {$y / $square}]) [list $net $x $y [pin_name $iterm]]
            }
        }

        # Each net takes two new loads a round at most.
        set added [dict create]
        set moved 0
        array unset pin_time
        foreach item [lsort -real -decreasing -index 0 $outside] {
            lassign $item excess inst input first last
            set current [$input getNet]
            set time_in [clock_arrival [get_pins [pin_name $input]] core_clk SS]
            set reach [expr {([string match "sram_clock_*" [$inst getName]] ? $sram_reach_um : $reach_um) * $dbu}]
            set span [expr {int(ceil($reach / $square))}]
            set region [sink_region $inst]
            lassign [pin_xy $input] end_x end_y

            set nearest [dict create]
            for {set dx -$span} {$dx <= $span} {incr dx} {
                for {set dy -$span} {$dy <= $span} {incr dy} {
                    set key "[expr {$end_x / $square + $dx}],[expr {$end_y / $square + $dy}]"
                    if {![info exists bucket($key)]} continue
                    foreach entry $bucket($key) {
                        lassign $entry net x y pin
                        set gap [expr {abs($x - $end_x) + abs($y - $end_y)}]
                        if {$gap > $reach} continue
                        if {![dict exists $nearest $net] || $gap < [lindex [dict get $nearest $net] 0]} {
                            dict set nearest $net [list $gap $pin]
                        }
                    }
                }
            }

            set best ""
            set best_excess [expr {$excess - 2.0}]
            dict for {net near} $nearest {
                if {$net eq $current || $net_region($net) ne $region || $net_driver($net) eq $inst} continue
                if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 2} continue
                if {[llength [$net getITerms]] > $clock_rehang_max_loads} continue
                if {[dict exists $leaf_ends [$inst getName]] && [dict exists $leaf_ends [$net_driver($net) getName]]} continue
                set pin [lindex $near 1]
                if {![info exists pin_time($pin)]} { set pin_time($pin) [clock_arrival [get_pins $pin] core_clk SS] }
                if {$pin_time($pin) eq ""} continue
                set shift [expr {$pin_time($pin) - $time_in}]
                set new_excess [expr {max($last + $shift - $mean - $clock_rehang_window,
                                          $mean - $clock_rehang_window - $first - $shift)}]
                if {$new_excess < $best_excess} {
                    set best $net
                    set best_excess $new_excess
                }
            }
            if {$best eq ""} continue
            $input disconnect
            $input connect $best
            dict incr added [$best getName]
            dict set added [$current getName] 2
            incr moved
        }
        incr ends_moved $moved
        if {$moved == 0} break
    }
    estimate_parasitics -placement
}

# The ends step moves whole branches, so the router then evens the tree by
# skew alone (81 to 75 ps at SS on the first placement that priced power).
repair_tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================================
# Scan order by clock leaf
# ==============================================================================

# Chains were stitched by location before the tree existed, so neighbours on
# a chain often hang on different leaves, and their shift paths then need
# hold cells at the fast corner (9,300 of 10,500 hold cells sat in front of SI
# pins). Within each chain the flops are now taken leaf by leaf, in the order
# in which the stitched walk first meets each leaf, so that the chain changes
# leaf once per leaf. Every flop keeps its chain and the last flop stays last,
# since it drives scan_out. Each SI hangs directly on its new neighbour's QN.
proc chain_flops {net} {
    set flops {}
    while {$net ne "NULL"} {
        set stop [lindex [next_scan_stop $net] 0]
        if {$stop eq "" || [string match "port:*" $stop]} break
        lappend flops $stop
        set net [[$stop findITerm QN] getNet]
    }
    return $flops
}

set reordered 0
for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set flops [chain_flops [$bterm getNet]]
    if {[llength $flops] < 3} { error "chain $index holds [llength $flops] flops" }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]

    set leaves [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves] [list [lindex $flops end]]]

    set previous $first_net
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr reordered
        }
        set previous [[$flop findITerm QN] getNet]
    }
}

# Buffers and inverters that only served the old scan paths now drive nothing.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set dropped 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [has_loads $net]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
        set removed 1
    }
}
write_scan_chains $flow_dir/scan_chains_cts.txt

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_cts -out_file $flow_dir/cts.rpt

set worst [report_clock_tree $flow_dir/clock_tree.rpt {core_clk ring_clk} $clock_corners \
    $clock_slew_corner $port_skip]
set report [open $flow_dir/clock_tree.rpt a]
puts $report [format "%-28s %8d" "tree cells split by region" $split]
puts $report [format "%-28s %8d" "gate nets on wide wires" [llength $wide_nets]]
puts $report [format "%-28s %8d" "SRAM clock buffers" $sram_index]
puts $report [format "%-28s %8d" "inferred gates on leaves" $gates_hung]
puts $report [format "%-28s %8d" "inferred gates resized" $gates_sized]
puts $report [format "%-28s %8d" "scan inputs moved" $reordered]
puts $report [format "%-28s %8d" "scan path cells dropped" $dropped]
puts $report [format "%-28s %8d" "tree ends moved by arrival" $ends_moved]
dict for {region count} [count_clock_cells] { puts $report [format "clock cells %-16s %8d" $region $count] }
puts $report [format "%-28s %8.1f ps (limit %.1f)" "worst skew" [dict get $worst skew] $skew_limit]
puts $report [format "%-28s %8.1f ps (limit %.1f)" "port registers off mean" [dict get $worst spread] $port_spread_limit]
puts $report [format "%-28s %8.1f ps (limit %.1f)" "clock pin slew" [dict get $worst slew] $clock_slew_limit]
close $report

save_stage 6_cts
