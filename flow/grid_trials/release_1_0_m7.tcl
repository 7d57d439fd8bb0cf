# ------------------------------------------------------------------------------
# release_1_0_m7.tcl    Grid of release 1.0 with M7 at 5.4
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 40 12.0} {40 74 6.0} {74 115 12.0}]
set mesh_columns     [list {0 112 6.0} {112 184 12.0}]
set m7_pitch         5.4
set sram_strap_pitch 1.08
set m5_dense_columns {}
