# ------------------------------------------------------------------------------
# layout_settings.tcl    Router settings for placement and later stages
# ------------------------------------------------------------------------------

# Repair would otherwise buffer nets against crosstalk, which no sign-off
# limit asks for and which costs thousands of buffers on a block this size.
set_signoff_parts -noise_cures 0

# Placement lines registers up along their clock, so that leaf wires get
# shorter, and repairs weigh power against area and period. Power priced at
# 2 or more costs period unless period is priced twice as high.
set_opt_config -area_per_power 2 -area_per_period 4
