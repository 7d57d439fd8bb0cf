# ------------------------------------------------------------------------------
# synth.sdc    Functional mode of gavial_dcls, as synthesis reads it
# ------------------------------------------------------------------------------

# Synthesis keeps a register's hold multiplexer, in place of a clock gate,
# wherever an exception covers the register's data pin. The bound on the
# reset pins names every register's data pin (common.sdc), so with it no
# register would get a gate. In the functional mode, with test_mode held
# low, the reset pins reach only the first stage of their synchronizers, a
# single wire each, so synthesis loses nothing by leaving the bound out.
# Layout and sign-off read func.sdc, with the bound.
set synthesis_constraints 1
source [file join [file dirname [info script]] func.sdc]

# Case analysis does not change the logic that synthesis builds, so the
# test-mode reset bypass keeps test_mode and the raw reset pins in the reset
# term of every register behind core_reset and ring_reset. Without a delay
# on these pins synthesis counts those enables as untimed and leaves them
# their multiplexers, so here the pins are timed from their clock's edge.
set_input_delay 0 -clock core_clk [get_ports {test_mode core_rst_n}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
