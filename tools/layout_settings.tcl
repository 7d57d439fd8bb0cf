# ------------------------------------------------------------------------------
# layout_settings.tcl    Router settings for the stages after placement
# ------------------------------------------------------------------------------

# Repair would otherwise buffer nets against crosstalk, which no sign-off
# limit asks for and which costs thousands of buffers on a block this size.
set_signoff_parts -noise_cures 0
