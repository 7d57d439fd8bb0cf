# ------------------------------------------------------------------------------
# synth.tcl    Synthesis of gavial_dcls at the slow corner
# ------------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set sources  $::env(DESIGN_FILES)
set out_dir  $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)
file mkdir $out_dir

# ==============================================================================
# Libraries
# ==============================================================================

# The first file sets the units (ps, fF), so the cells come before the macros,
# whose views are in ns and pF.
foreach vt {L R} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib]

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeram_256x64.lef]

# Flops must map to DFFHQN, the footprint twin of the scan flop SDFH that
# replaces them after the floorplan. DFFHQx4 and DFFLQx4 have Q only, and the
# set/reset flop has no scan twin. Scan flops come only from the scan step,
# and the thin *xp* cells crowd the pins. Of the clock gates, only the RVT
# ICGx1 of the RTL's own gates is free, for the gates that synthesis infers.
set_dont_use [list \
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* \
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* \
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*]
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ==============================================================================
# Design
# ==============================================================================

# Registers keep their RTL names and values, so the sign-off RTL check and
# the equivalence job can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Copies and shared units keep their borders, so that every cell name starts
# with its unit's instance path (regions and the separation check need it).
set_keep_hierarchy -in_place [list sched_copy input_stage east_delay lockstep_compare ring_node]

read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==============================================================================
# Clock gating
# ==============================================================================

# Registers that hold their value through a multiplexer get a clock gate on
# the same enable in its place. The gate's test enable is tied low here and
# joined to scan_en by the scan step, so every register still shifts. Each
# copy is a kept module, so a gate serves one copy's registers only. The
# compare unit (the delay of the primary's compare vector, the comparator
# and the flag) gets none: every cycle in which both copies run is compared.
# Nor does the input stage: its registers load in every cycle of the virus
# run, whose power run held 22 of its 24 gates open throughout, so there the
# gates only added their own power and skew at the west pins.
set gating_cell    ICGx1_ASAP7_75t_R
set gating_except  {u_compare/* u_input/*}
set gating_options {}
if {[info exists ::env(SYNTH_TRIAL)] && $::env(SYNTH_TRIAL) ne ""} {
    source $::env(SYNTH_TRIAL)
}
set_clock_gating -cells $gating_cell -except $gating_except {*}$gating_options

# ==============================================================================
# Synthesis
# ==============================================================================

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.txt
file delete -force $out_dir/hints
write_hints $out_dir/hints

report_results               > $out_dir/results.rpt
report_design_area           > $out_dir/area.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_self_check            > $out_dir/self_check.rpt
