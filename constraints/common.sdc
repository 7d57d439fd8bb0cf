# ------------------------------------------------------------------------------
# common.sdc    Boundary, margins and resets shared by every mode
# ------------------------------------------------------------------------------

# A mode file sets reset_bound (ps) before it sources this file.

# ==============================================================================
# Boundary
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ==============================================================================
# Uncertainty and derates
# ==============================================================================

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views hold a typical corner only, so the macros get twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# core_rst_n and ring_rst_n are asynchronous to every clock. Each must reach
# the registers behind it within reset_bound, and its hold is left to the
# two-flop synchronizer that takes it into its domain.
# Synthesis reads these constraints through synth.sdc, which leaves the bound
# out (see there).
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
if {![info exists synthesis_constraints]} {
    set_max_delay -ignore_clock_latency -from $reset_inputs -to [all_registers -data_pins] $reset_bound
}
set_false_path -hold -from $reset_inputs
