# ------------------------------------------------------------------------------
# shift.sdc    Scan shift mode of gavial_dcls
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# The test clock mux puts the ring domain on core_clk, so ring_clk is not
# defined in this mode.
create_clock -name core_clk -period 10000 [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# test_mode is held high, which moves the ring domain onto core_clk and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held by case analysis here: it rises before the first shift
# and falls after the last within one 10 ns cycle, so its paths to the scan
# flops' SE pins and the clock gates' test enables are timed for setup and
# hold with the scan ports' budget below.

# The tester holds ring_clk low while it shifts, since the mux no longer
# selects it.
set_case_analysis 0 [get_ports ring_clk]

# ==============================================================================
# Boundary, margins and resets
# ==============================================================================

set reset_bound 10000
source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ==============================================================================
# core_clk: scan chains
# ==============================================================================

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -max 4500 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# The specification budgets the functional ports in func and mbist only. While
# the chains shift, the neighbouring blocks shift too and move these pins once
# a cycle, so every path from or to them is bounded by one shift period.
set functional_inputs [get_ports {dec_valid dec_warp[*] dec_instr[*] iss_ready wb_valid wb_warp[*] wb_reg[*]
    br_valid br_warp[*] br_taken_mask[*] br_fallthrough_pc[*] ring_in_valid ring_in_data[*] ring_out_ready ring_id[*]}]
set functional_outputs [get_ports {dec_ready[*] iss_valid iss_warp[*] iss_instr[*] iss_mask[*] iss_redirect
    iss_redirect_pc[*] wb_ready br_ready fault_flag ring_in_ready ring_out_valid ring_out_data[*]}]
set_max_delay -ignore_clock_latency -from $functional_inputs -to [all_registers -data_pins] 10000
set_false_path -hold -from $functional_inputs
set_max_delay -from [all_registers -clock_pins] -to $functional_outputs 10000
