# ------------------------------------------------------------------------------
# registers.txt    Registers that the keyed fault clear changes or adds
# ------------------------------------------------------------------------------

# Categories, flag, error log and counts
changed u_compare.categories[3:0]
changed u_compare.flag
changed u_compare.log_valid
changed u_compare.log_code[3:0]
changed u_compare.log_copy
changed u_compare.log_warp[4:0]
changed u_compare.log_count[15:0]
changed u_compare.primary_corrected_total[15:0]
changed u_compare.shadow_corrected_total[15:0]

# Key and node compare on the clear write
changed u_ring.clear_pending

# ID version field, bits 9:8 of a read response
changed u_ring.head_flit[9:8]
changed u_ring.tail_flit[9:8]

# Clear selection: pending, control word and core pulse
new u_ring.clear_select_pending[5:0]
new u_ring.control_clear_select[5:0]
new u_ring.clear_select_pulse[5:0]
