# ------------------------------------------------------------------------------
# grid_trial.tcl    Routed layout with a trial power grid
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set trial     $::env(GRID_TRIAL)
set trial_dir $::env(GRID_TRIAL_DIR)
if {![file isfile $trial]} { error "no trial settings $trial" }
file mkdir $trial_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $flow_dir/final.odb

# The trial file sets the grid variables of settings.tcl that it changes.
source $trial

# ==============================================================================
# Grid
# ==============================================================================

# The signal wires stay as routed. The new straps are not checked against
# them, so a trial layout serves the drop analysis and nothing else.
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
source [file join [file dirname [info script]] pdn_grid.tcl]
pdngen

write_db $trial_dir/grid.odb
write_def $trial_dir/grid.def
puts "grid-trial: [file tail $trial] written to $trial_dir"
