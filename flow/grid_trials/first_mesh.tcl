# ------------------------------------------------------------------------------
# first_mesh.tcl    Uniform mesh of runs 20 to 22
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 115 6.0}]
set mesh_columns     [list {0 184 6.0}]
set m7_pitch         5.4
set sram_strap_pitch 1.08
set m5_dense_columns {}
