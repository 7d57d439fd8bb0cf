# ------------------------------------------------------------------------------
# first_mesh_coarse.tcl    Uniform mesh with M7 at 10.8 and SRAM straps at 2.16
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 115 6.0}]
set mesh_columns     [list {0 184 6.0}]
set m7_pitch         10.8
set sram_strap_pitch 2.16
set m5_dense_columns {}
