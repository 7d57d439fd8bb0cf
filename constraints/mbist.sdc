# ------------------------------------------------------------------------------
# mbist.sdc    Memory BIST mode of gavial_dcls
# ------------------------------------------------------------------------------

# ==============================================================================
# Mode
# ==============================================================================

# Each copy's BIST select register is held at 1, so its engine owns the SRAM
# ports. The flop has only the inverted output QN, which is held at 0.
set_case_analysis 0 [get_pins {u_primary.u_mbist.bist_select*/QN u_shadow.u_mbist.bist_select*/QN}]

# ==============================================================================
# Clocks, ports and crossings as in functional mode
# ==============================================================================

source [file join [file dirname [info script]] func.sdc]
