# ------------------------------------------------------------------------------
# views.tcl    Abstract, netlist, parasitics and constraints for hand-off
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_views $timing_corners
read_db $flow_dir/final.odb
source $rc_script

# ==============================================================================
# Abstract and netlist
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef
write_verilog $handoff/$design_top.v

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics, under the name that the corner's timing view reads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $view_corners {
    write_spef $handoff/${design_top}_$corner.spef
}

# ==============================================================================
# Constraints
# ==============================================================================

# Each mode's constraints are written as read behind the tree, with the port
# budgets tied to the reference registers that the layout chose.
read_modes $timing_modes $timing_corners
foreach mode $timing_modes {
    write_sdc -mode $mode $handoff/${design_top}_$mode.sdc
}
