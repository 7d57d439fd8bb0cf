# ------------------------------------------------------------------------------
# func.sdc    Functional mode of gavial_dcls
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# test_mode is tied low in operation, which selects ring_clk for the ring.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only SI pins, which scan_en shuts off in this mode, so the
# pins are taken as static and need no budget.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The ring clock mux is one AO22 with test_mode on A2. The timer keeps the
# core_clk arc A1 -> Y although A2 is held low, which would clock every ring
# register on core_clk as well, so that arc is disabled in this mode.
set_disable_timing -from A1 -to Y [get_cells u_clk_rst.u_ring_clock_mux.u_mux]

# ==============================================================================
# Boundary, margins and resets
# ==============================================================================

set reset_bound 1250
source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ==============================================================================
# core_clk: west edge, decoded instructions
# ==============================================================================

set west_inputs [get_ports {dec_valid dec_warp[*] dec_instr[*]}]
set_input_delay  {*}$core_outside -max 500 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {dec_ready[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {dec_ready[*]}]

# ==============================================================================
# core_clk: east edge, issue, releases, branches and fault
# ==============================================================================

set issue_outputs [get_ports {iss_valid iss_warp[*] iss_instr[*] iss_mask[*] iss_redirect iss_redirect_pc[*]}]
set_output_delay {*}$core_outside -max 625 $issue_outputs
set_output_delay {*}$core_outside -min 0   $issue_outputs
set_input_delay  {*}$core_outside -max 600 [get_ports iss_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports iss_ready]

set release_inputs [get_ports {wb_valid wb_warp[*] wb_reg[*] br_valid br_warp[*] br_taken_mask[*] br_fallthrough_pc[*]}]
set_input_delay  {*}$core_outside -max 600 $release_inputs
set_input_delay  {*}$core_outside -min 0   $release_inputs
set_output_delay {*}$core_outside -max 625 [get_ports {wb_ready br_ready}]
set_output_delay {*}$core_outside -min 0   [get_ports {wb_ready br_ready}]

set_output_delay {*}$core_outside -max 680 [get_ports fault_flag]
set_output_delay {*}$core_outside -min 0   [get_ports fault_flag]

# ==============================================================================
# ring_clk: south edge, register ring
# ==============================================================================

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_id[*]}]
set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs

set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ==============================================================================
# core_clk: scan outputs
# ==============================================================================

# scan_out shows the last flop of each chain, which the tester reads only in
# shift mode. The specification gives it no budget here, so it is bounded by
# one core period from its flop.
set_max_delay -from [all_registers -clock_pins] -to [get_ports {scan_out[*]}] 1250

# ==============================================================================
# core_clk and ring_clk crossings
# ==============================================================================

# Control words cross as whole words behind a toggle that passes a two-flop
# synchronizer, so every crossing path only has to arrive within one core
# period of its launch. Hold is left to the handshake.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1250
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status words return the same way, bounded by the same core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1250
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
