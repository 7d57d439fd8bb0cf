# ------------------------------------------------------------------------------
# capture.sdc    Scan capture mode of gavial_dcls
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# The test clock mux puts the ring domain on core_clk, so the handshake words
# between the two domains become same-clock paths, which this mode times.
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

# scan_en is low for the capture cycle, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only SI pins, which scan_en shuts off in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The tester holds ring_clk low, since the mux no longer selects it.
set_case_analysis 0 [get_ports ring_clk]

# ==============================================================================
# Boundary, margins and resets
# ==============================================================================

set reset_bound 10000
source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# ==============================================================================
# core_clk: scan outputs
# ==============================================================================

# The tester strobes scan_out after the capture edge, as in shift.
set_output_delay {*}$core_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[*]}]

# ==============================================================================
# Functional ports
# ==============================================================================

# The tester applies the functional inputs and strobes the outputs once a
# capture cycle, with the scan pins' budget of 4.5 ns on either side.
set functional_inputs [get_ports {dec_valid dec_warp[*] dec_instr[*] iss_ready wb_valid wb_warp[*] wb_reg[*]
    br_valid br_warp[*] br_taken_mask[*] br_fallthrough_pc[*] ring_in_valid ring_in_data[*] ring_out_ready ring_id[*]}]
set functional_outputs [get_ports {dec_ready[*] iss_valid iss_warp[*] iss_instr[*] iss_mask[*] iss_redirect
    iss_redirect_pc[*] wb_ready br_ready fault_flag ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$core_outside -max 4500 $functional_inputs
set_input_delay  {*}$core_outside -min 0    $functional_inputs
set_output_delay {*}$core_outside -max 4500 $functional_outputs
set_output_delay {*}$core_outside -min 0    $functional_outputs
