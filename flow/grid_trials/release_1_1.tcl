# ------------------------------------------------------------------------------
# release_1_1.tcl    Grid of release 1.1
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 115 6.0}]
set mesh_columns     [list {0 184 6.0}]
set m7_pitch         10.8
set sram_strap_pitch 1.08
set m5_dense_columns [list {44.5 55.4}]
