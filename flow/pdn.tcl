# ------------------------------------------------------------------------------
# pdn.tcl    Power grid from the cell rails to the bump mesh
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $m7_pitch -offset 2.0

# The bumps form one 50 um array from (25, 25) with VDD and VSS alternating,
# so each rail's nearest bumps stand 70.7 um apart and every bump feeds about
# a quarter of its rail's current. A mesh of one strap a bump column, as
# first built, dropped 14% under the virus load, most of it along the M8 and
# M9 straps. M8 and M9 therefore carry VDD and VSS straps alternating across
# the whole die, so that every 16 um pad covers two straps of its own net.
# The straps take the kit's widest M8 and M9 (2 um) at its 1 um spacing of
# long edges. Stripe offsets count from the core corner to the strap centre.
set mesh_width 2.0
set mesh_space [expr {$mesh_pitch / 2.0 - $mesh_width}]
set first_x [expr {$bump_offset + $mesh_shift - $mesh_pitch / 4.0 - $core_x0}]
set first_y [expr {$bump_offset + $mesh_shift - $mesh_pitch / 4.0 - $core_y0}]
while {$first_x - $mesh_pitch >= 0} { set first_x [expr {$first_x - $mesh_pitch}] }
while {$first_y - $mesh_pitch >= 0} { set first_y [expr {$first_y - $mesh_pitch}] }
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space \
    -pitch $mesh_pitch -offset $first_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space \
    -pitch $mesh_pitch -offset $first_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the V6 and V8 spacing
# rules, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins are M4 bars across the macro. Dense M5 straps over each
# macro pick them up and join the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram_256x64} -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.46
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
