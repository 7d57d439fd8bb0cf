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

# The outline and pins fixed at RTL freeze (release 1.0 to 1.2), held by the
# chip's floorplan and bump plan. The re-spin keeps them: area that the power recovery
# removes lowers the utilization below the freeze figure, and nothing is
# added to restore it. An empty frozen_die sizes the die from the netlist,
# and an empty frozen_pins places the pins anew (make frozen-pins writes the
# file from the released DEF).
set frozen_die         {183.600 114.750}
set frozen_utilization 0.529
set frozen_pins        [file join [file dirname [info script]] frozen_pins.tcl]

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
set mesh_shift       -5.0
set mesh_width       2.0
set m7_pitch         10.8

# The base grid carries M8 and M9 straps of each rail every 12 um. The
# repaired grid halves that pitch over the whole die, since those layers carry
# no signals and the design point's worst spots lie in both the common band
# and the north-east. It halves the SRAM straps and the M5 pitch over the pin
# channel of banks 2 and 3, and spreads the clock leaf buffers. Bands and
# columns are in die microns, as {low high pitch}. The grid of release 1.0
# halved M8 and M9 in bands only and had no channel straps, and the channel
# grid is that grid with the channel straps, as built in runs 29 and 31.
#
# The channel straps shift the routability-driven placement a little, and
# the tree built on that placement lost 16 ps of skew, so the repaired grid
# also hangs the ends of the tree by arrival, within clock_rehang_window ps
# of the register mean.
set power_grid       [expr {[info exists ::env(POWER_GRID)] ? $::env(POWER_GRID) : "repaired"}]
set mesh_pitch       12.0
set clock_rehang_window 0.0
set clock_rehang_max_loads 16
set clock_rehang_rounds    12
set clock_rehang_reach     15.0
if {$power_grid eq "base"} {
    set mesh_rows        [list [list 0 115 $mesh_pitch]]
    set mesh_columns     [list [list 0 184 $mesh_pitch]]
    set sram_strap_pitch 2.16
    set m5_dense_columns {}
    set clock_leaf_padding 0
} elseif {$power_grid eq "repaired"} {
    set mesh_rows        [list {0 115 6.0}]
    set mesh_columns     [list {0 184 6.0}]
    set sram_strap_pitch 1.08
    set m5_dense_columns [list {44.5 55.4}]
    set clock_leaf_padding 8
    set clock_rehang_window 27.0
} elseif {$power_grid in {release_1_0 channel}} {
    set mesh_rows        [list {0 40 12.0} {40 74 6.0} {74 115 12.0}]
    set mesh_columns     [list {0 112 6.0} {112 184 12.0}]
    set sram_strap_pitch 1.08
    set m5_dense_columns [expr {$power_grid eq "channel" ? [list {44.5 55.4}] : {}}]
    set clock_leaf_padding 8
} else {
    error "POWER_GRID must be base, repaired, release_1_0 or channel, not $power_grid"
}

# ==============================================================================
# Placement and scan
# ==============================================================================

set place_density    0.65
set scan_chains      16
set sync_pattern     {*_sync.*}
set signal_layers    M2-M7
set clock_layers     M4-M7

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_corners      {SS FF TT}
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     40
set clock_repair_skew  50

# The tree builder eases slew aims that it cannot keep in a tree of fair
# size to 1.6 times their value, and whether it does so turned on three added
# ring flops: held to 40 ps it built 2,958 buffers and 183 ps of skew. The
# aims are therefore given near the eased ones, 60 ps at the registers, since
# 64 ps left one leaf's registers at 60.2 ps at TT after routing.
set clock_max_slew     60
set clock_path_slew    72
set sram_clock_pins    {clk wclk rclk}
set sram_clock_buffer  BUFx12_ASAP7_75t_L
set gate_slew_aim      40
# Inferred gates by the spread of their flops, in um
set gate_drive_by_span {30 ICGx4_ASAP7_75t_L 0 ICGx2_ASAP7_75t_L}
set gate_leaf_reach    25.0

# Limits held by the clock report, in ps
set skew_limit         80.0
set port_spread_limit  62.5
set clock_slew_limit   60.0
set clock_slew_corner  TT
set port_skip          {core_clk ring_clk core_rst_n ring_rst_n test_mode scan_*}

# ==============================================================================
# Timing repair
# ==============================================================================

set timing_corners     {SS FF}
set timing_modes       {func mbist shift capture}
# Hold repair behind the tree keeps the sign-off goal of 10 ps plus the
# worst loss that an endpoint bound by the margin showed between this repair
# and sign-off (9.7 ps, make hold-loss on the first gated layout), in place
# of the fixed 25 ps of releases 1.0 to 1.2.
set setup_margin       20
set hold_margin        20
set hold_delay_cells   */HB*xp67_ASAP7_75t_R
set slew_margin        10
set cap_margin         10

# ==============================================================================
# Routing
# ==============================================================================

# The compare and issue buses run along the band on the horizontal layers,
# where the global route ran short, while the vertical layers stay under 40%
# full. The horizontal layers therefore keep more of their tracks, and M6
# most, since it is the only one left over the SRAMs, whose obstructions take
# M1 to M4. The last overflow sat over a bank's pin edge.
set route_adjustments  {M2 0.15 M3 0.25 M4 0.15 M5 0.25 M6 0.10 M7 0.25}
set route_setup_margin 10
set route_hold_margin  10
set port_hold_margin   45
set port_hold_setup_room 60
set port_hold_buffer   BUFx2_ASAP7_75t_R
set adder_cells        {*/FAx1_ASAP7_75t_*}
set adder_padding      1
set route_least_wns    -62
set fill_cells         {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
set eco_hold_margin    5

# ==============================================================================
# Hand-off views
# ==============================================================================

set view_corners       {SS FF TT}
