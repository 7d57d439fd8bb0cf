# ------------------------------------------------------------------------------
# timing_view.tcl    Liberty model of the routed block at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set handoff $::env(HANDOFF_DIR)
set corner  $::env(VIEW_CORNER)

# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output delays.
read_views $corner
read_db $flow_dir/final.odb
source $rc_script
read_spef $handoff/${design_top}_$corner.spef

# The model must not count the driving cell of the boundary into its arcs, so
# it reads a run-time copy of the constraints without set_driving_cell.
set copy_dir $handoff/view_constraints_$corner
file delete -force $copy_dir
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
read_sdc $copy_dir/func.sdc

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff/${design_top}_$corner.lib
