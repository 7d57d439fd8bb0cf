# ------------------------------------------------------------------------------
# views.tcl    Abstract, netlists, parasitics and constraints for hand-off
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_views $timing_corners
read_db $flow_dir/final.odb
source $rc_script

# ==============================================================================
# Abstract and netlists
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef

# Fill, taps and decap carry no logic and have no timing view, so the
# simulation netlist leaves them out. The LVS netlist keeps every cell and
# joins each to the supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
if {![llength $physical]} { error "no fill, tap or decap cell among the loaded libraries" }
write_verilog -remove_cells $physical $handoff/$design_top.v
write_verilog -include_pwr_gnd $handoff/${design_top}_lvs.v

# ==============================================================================
# Parasitics
# ==============================================================================

# The hand-off parasitics are those that sign-off judged, copied one file a
# corner. The router's own extraction read up to 23 ps optimistic on early
# clock-to-output arcs against them.
set spef_dir $::env(VIEW_SPEF_DIR)
foreach corner $view_corners {
    set spef [file join $spef_dir $corner.spef]
    if {![file isfile $spef]} { error "$spef is missing" }
    file copy -force $spef $handoff/${design_top}_$corner.spef
}

# ==============================================================================
# Constraints
# ==============================================================================

# Each mode's constraints are written as read behind the tree, with the port
# budgets tied to the reference registers that the layout chose. write_sdc
# names the slow corner's library on every driving cell, which a session at
# another corner cannot find, so that option is taken out again.
read_modes $timing_modes $timing_corners
foreach mode $timing_modes {
    set name $handoff/${design_top}_$mode.sdc
    write_sdc -mode $mode $name
    set file [open $name]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}
