# ------------------------------------------------------------------------------
# base_m7_sram.tcl    Base grid with M7 at 5.4 and SRAM straps at 1.08
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 115 12.0}]
set mesh_columns     [list {0 184 12.0}]
set m7_pitch         5.4
set sram_strap_pitch 1.08
set m5_dense_columns {}
