# ------------------------------------------------------------------------------
# timing_view.tcl    Liberty model of the routed block at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set handoff $::env(HANDOFF_DIR)
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)

# The functional model keeps the plain name. The shift model gives the scan
# ports the setup and hold that func leaves out under case analysis.
set view_name [expr {$mode eq "func" ? "${design_top}_$corner" : "${design_top}_${mode}_$corner"}]

# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output delays.
read_views $corner
read_db $flow_dir/final.odb
source $rc_script
read_spef $handoff/${design_top}_$corner.spef

# A file from another layout leaves nets partly annotated (STA-1647), which
# read_spef only warns about.
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "$handoff/${design_top}_$corner.spef does not fit $flow_dir/final.odb: [string trim $annotation]"
}

# The model must not count the driving cell of the boundary into its arcs, so
# it reads a run-time copy of the constraints without set_driving_cell.
set copy_dir $handoff/work/constraints_$view_name
file delete -force $copy_dir
file mkdir [file dirname $copy_dir]
file copy [file dirname $sdc_func] $copy_dir
set common [open $copy_dir/common.sdc]
set text [read $common]
close $common
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength [split $text "\n"]]} { error "common.sdc has no set_driving_cell line to leave out" }
set common [open $copy_dir/common.sdc w]
puts -nonewline $common [join $kept "\n"]
close $common

set ::clock_tree_built 1
read_sdc $copy_dir/$mode.sdc

write_timing_model -library_name $view_name -cell_name $design_top $handoff/$view_name.lib

# ==============================================================================
# Derates on the delays
# ==============================================================================

# write_timing_model applies the derates of the constraints to the port checks
# but leaves them off every delay, so that clock to output came out about 5%
# short late and 5% long early against sign-off. The delay tables are scaled
# here instead: the early group of each arc (the one with an sdf_cond) and
# min_clock_tree_path by the early derate, every other by the late one. This
# holds only while cells and nets carry the same derates.
set derates [dict create]
foreach line $kept {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> when value kind]} {
        dict set derates $when $kind $value
    }
}
foreach when {early late} {
    if {![dict exists $derates $when cell] || ![dict exists $derates $when net] ||
        [dict get $derates $when cell] != [dict get $derates $when net]} {
        error "common.sdc gives no single $when derate to cells and nets"
    }
}

# Margins (ps) on top of the derates, late delays and checks lengthened and
# early delays shortened. Timed against the routed netlist with the same
# parasitics, the models without them read optimistic by up to 9.7 ps on
# hold and 2.5 ps on setup. The record of the hand-off views from sign-off
# parasitics derives the figures, and check-views holds every arc to that
# reference. The re-spin's layout left 13.1 ps on the hold of dec_instr[7]
# at SS, so hold takes 14 ps.
set margins [dict create \
    rising_edge_late    2.0 \
    rising_edge_early   2.0 \
    combinational_late  2.0 \
    combinational_early 3.0 \
    setup_rising        5.0 \
    hold_rising         14.0]

proc scaled_values {line factor offset} {
    set parts [split $line "\""]
    for {set index 1} {$index < [llength $parts]} {incr index 2} {
        lset parts $index [join [lmap number [split [lindex $parts $index] ","] {
            format %.2f [expr {$number * $factor + $offset}]
        }] ","]
    }
    return [join $parts "\""]
}

set model [open $handoff/$view_name.lib]
set text [read $model]
close $model
set early 0
set timing_type combinational
set factor ""
set offset 0.0
set in_values 0
set tables 0
set written {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set early 0
        set timing_type combinational
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> timing_type]} {
        if {$timing_type eq "min_clock_tree_path"} { set early 1 }
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set when [expr {$early ? "early" : "late"}]
        set factor [dict get $derates $when cell]
        set offset 0.0
        if {[dict exists $margins ${timing_type}_$when]} {
            set offset [expr {$early ? -[dict get $margins ${timing_type}_$when] : [dict get $margins ${timing_type}_$when]}]
        }
        incr tables
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line] && [dict exists $margins $timing_type]} {
        set factor 1.0
        set offset [dict get $margins $timing_type]
    } elseif {[regexp {^\s*\}} $line]} {
        set factor ""
    } elseif {[regexp {^\s*comment\s*:\s*""\s*;} $line]} {
        set line "  comment : \"Delays scaled by the derates of the constraints, early [dict get $derates early cell],\
            late [dict get $derates late cell], with margins (ps) [join [lmap {kind value} $margins { string cat $kind " " $value }] {, }]\";"
    }
    if {$factor ne "" && [regexp {^\s*values\s*\(} $line]} { set in_values 1 }
    if {$in_values} {
        set line [scaled_values $line $factor $offset]
        if {[string first ")" $line] >= 0} { set in_values 0 }
    }
    lappend written $line
}
if {!$tables} { error "$view_name.lib has no delay table to scale" }
set model [open $handoff/$view_name.lib w]
puts -nonewline $model [join $written "\n"]
close $model
puts "scaled $tables delay tables of $view_name.lib by the derates"
