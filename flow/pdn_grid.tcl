# ------------------------------------------------------------------------------
# pdn_grid.tcl    Grid definition of the core and the SRAMs
# ------------------------------------------------------------------------------

# ==============================================================================
# Core grid
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps stand on one 5.4 um lattice from the core edge. Over the pin
# channels in m5_dense_columns they stand at half that pitch, because the
# SRAM read and ECC logic packed along a bank's pin edge draws more current
# than the rails can carry sideways to the next lattice strap.
set core_width [expr {double([$core dx]) / $dbu}]
set m5_last    [expr {int(($core_width - 0.300 - 0.312) / 5.4)}]
set m5_next    0
foreach column $m5_dense_columns {
    lassign $column low high
    set first [expr {int(ceil(($low - $core_x0 - 0.300) / 5.4 - 1e-6))}]
    set last  [expr {int(floor(($high - $core_x0 - 0.300) / 5.4 + 1e-6))}]
    if {$first > $m5_next} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
            -offset [expr {0.300 + 5.4 * $m5_next}] -number_of_straps [expr {$first - $m5_next}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
        -offset [expr {0.300 + 5.4 * $first}] -number_of_straps [expr {2 * ($last - $first) + 1}]
    set m5_next [expr {$last + 1}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {0.300 + 5.4 * $m5_next}] -number_of_straps [expr {$m5_last - $m5_next + 1}]

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2.0 - 0.544}] \
    -pitch $m7_pitch -offset 2.0

# The bumps form one 50 um array from (25, 25) with VDD and VSS alternating,
# so each rail's nearest bumps stand 70.7 um apart and every bump feeds about
# a quarter of its rail's current. M8 and M9 carry 2 um VDD and VSS straps
# alternating on one lattice of half the base pitch, whose first VSS strap
# lies a quarter pitch before the first bump's shifted centre. Each band of
# straps keeps to that lattice with its own pitch and starts at least one
# strap spacing after the band before it, since two stripe sets on one layer
# must not overlap.
proc mesh_bands {layer lattice origin bands} {
    global mesh_width
    set last_edge -1e9
    foreach band $bands {
        lassign $band low high pitch
        set half  [expr {$pitch / 2.0}]
        set start [expr {$lattice + $origin}]
        while {$start - $half >= $low} { set start [expr {$start - $half}] }
        while {$start < $low || $start - $mesh_width / 2.0 < $last_edge + 1.0} {
            set start [expr {$start + $half}]
        }
        set steps [expr {round(($start - $lattice - $origin) / $half)}]
        set first_net [expr {$steps % 2 == 0 ? "GROUND" : "POWER"}]
        set count [expr {int(($high - $start) / $pitch) + 1}]
        set last [expr {$start + ($count - 1) * $pitch}]
        if {$last + $half <= $high} { set last [expr {$last + $half}] }
        add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$half - $mesh_width}] \
            -pitch $pitch -offset [expr {$start - $origin}] -number_of_straps $count -starts_with $first_net
        set last_edge [expr {$last + $mesh_width / 2.0}]
        puts [format "mesh %s band %6.1f to %6.1f um: pitch %4.1f, first %s strap at %6.2f, %d pairs" \
            $layer $low $high $pitch $first_net $start $count]
    }
}

set lattice_x [expr {$bump_offset + $mesh_shift - $mesh_pitch / 4.0 - $core_x0}]
set lattice_y [expr {$bump_offset + $mesh_shift - $mesh_pitch / 4.0 - $core_y0}]
while {$lattice_x - $mesh_pitch >= 0} { set lattice_x [expr {$lattice_x - $mesh_pitch}] }
while {$lattice_y - $mesh_pitch >= 0} { set lattice_y [expr {$lattice_y - $mesh_pitch}] }
mesh_bands M8 $lattice_y $core_y0 $mesh_rows
mesh_bands M9 $lattice_x $core_x0 $mesh_columns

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

# The SRAM supply pins are M4 bars across the macro. M5 straps over each
# macro pick them up and join the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram_256x64} -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.46
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
