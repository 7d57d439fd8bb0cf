# ------------------------------------------------------------------------------
# base.tcl    Base grid of the specification, section 7.3
# ------------------------------------------------------------------------------

set mesh_rows        [list {0 115 12.0}]
set mesh_columns     [list {0 184 12.0}]
set m7_pitch         10.8
set sram_strap_pitch 2.16
set m5_dense_columns {}
