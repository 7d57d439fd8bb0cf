# ------------------------------------------------------------------------------
# pdn.tcl    Power grid from the cell rails to the bump mesh
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

open_stage 1_floorplan

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] pdn_grid.tcl]
pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
