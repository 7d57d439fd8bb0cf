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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

# The bumps form one 50 um array from (25, 25) with VDD and VSS alternating,
# so a VDD and a VSS strap run under every bump column (M9) and bump row (M8).
# The pair sits in the west (south) half of the 16 um pad, so that a pad which
# the die edge cuts still covers both. Stripe offsets count from the core
# corner to the strap centre.
set mesh_width 1.6
set mesh_space [expr {$strap_pair_gap - $mesh_width}]
set first_x [expr {$bump_offset + $strap_pair_shift - $strap_pair_gap / 2.0 - $core_x0}]
set first_y [expr {$bump_offset + $strap_pair_shift - $strap_pair_gap / 2.0 - $core_y0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space \
    -pitch [expr {$bump_pitch / 2.0}] -offset $first_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space \
    -pitch $bump_pitch -offset $first_x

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
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
