# ------------------------------------------------------------------------------
# channel.tcl    Grid of release 1.0 with the M5 channel straps
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 40 12.0} {40 74 6.0} {74 115 12.0}]
set mesh_columns     [list {0 112 6.0} {112 184 12.0}]
set m7_pitch         10.8
set sram_strap_pitch 1.08
set m5_dense_columns [list {44.5 55.4}]
