# ------------------------------------------------------------------------------
# settings.tcl    Layout settings of gavial_dcls by flow stage
# ------------------------------------------------------------------------------

set design_top  $::env(DESIGN_TOP)
set flow_dir    $::env(FLOW_DIR)
set platform    $::env(PLATFORM_DIR)
set lib_dir     $platform/lib/NLDM
set_thread_count $::env(THREADS)

# ==============================================================================
# Views
# ==============================================================================

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs  [list $platform/lef/fakeregfile_64x64.lef \
                      $platform/lef/fakeram_256x64.lef]

proc corner_libs {corner} {
    global lib_dir
    set files {}
    foreach vt {R L} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib
    return $files
}

set sdc_func    $::env(SDC_FUNC)
set rc_script   $platform/setRC.tcl

# Cells that repair must not pick, as in synthesis
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG* SDFL*}

# ==============================================================================
# Floorplan
# ==============================================================================

set site_name        asap7sc7p5t
set row_height       0.270
set site_width       0.054
set core_utilization 0.53
set die_aspect       1.6
set core_margin      1.08

# Common band between the copies, and its taller east end for the comparator
set band_height      11.07
set band_east_height 16.20
set band_east_length 40.0

# Instruction SRAM pairs share a pin channel, the stack SRAM faces west
set bank_channel     15.0
set stack_west_share 0.62
set macro_halo       1.08

set pin_hor_layer    M4
set pin_ver_layer    M5
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_R

# ==============================================================================
# Power grid
# ==============================================================================

set bump_pitch       50.0
set bump_offset      25.0
set bump_pad         16.0
set strap_pair_gap   3.0
set strap_pair_shift -5.0

# ==============================================================================
# Placement and scan
# ==============================================================================

set place_density    0.65
set scan_chains      16
set sync_pattern     {*_sync.*}
set signal_layers    M2-M7
set clock_layers     M4-M7
