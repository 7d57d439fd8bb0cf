# ------------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, copy regions, pins and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value grid} { expr {round(double($value) / $grid) * $grid} }

# ==============================================================================
# Outline from the synthesized area
# ==============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set design_area [expr {$cell_area + $macro_area}]
set core_target [expr {$design_area / $core_utilization}]

# Die height h solves (aspect*h - 2m)(h - 2m) = core area for margin m.
set m $core_margin
set b [expr {2.0 * $m * ($die_aspect + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_h_exact [expr {($b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]

# Rows fix the core height, sites the core width. The die keeps the aspect.
# Once the outline is frozen, the die is the frozen one whatever the netlist's
# area, and the utilization follows from it.
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_w die_h
    set core_rows [expr {round(($die_h - 2.0 * $m) / $row_height)}]
    set core_h    [expr {$core_rows * $row_height}]
    if {abs($core_h + 2.0 * $m - $die_h) > 1e-6} {
        error "frozen die height $die_h is not a whole number of rows plus the margins"
    }
} else {
    set core_rows  [expr {round(($die_h_exact - 2.0 * $m) / $row_height)}]
    set core_h     [expr {$core_rows * $row_height}]
    set die_h      [expr {$core_h + 2.0 * $m}]
    set die_w      [expr {round($die_aspect * $die_h * 1000.0) / 1000.0}]
}
set core_sites [expr {int(($die_w - 2.0 * $m) / $site_width)}]
set core_w     [expr {$core_sites * $site_width}]
set core_x0    $m
set core_y0    $m
set core_x1    [expr {$core_x0 + $core_w}]
set core_y1    [expr {$core_y0 + $core_h}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

set report [open $flow_dir/floorplan.rpt w]
puts $report [format "%-24s %12.3f um2" "standard cells" $cell_area]
puts $report [format "%-24s %12.3f um2" "macros" $macro_area]
puts $report [format "%-24s %12.3f um2" "synthesized area" $design_area]
puts $report [format "%-24s %12.3f um2" "core" [expr {$core_w * $core_h}]]
puts $report [format "%-24s %12.4f" "utilization" [expr {$design_area / ($core_w * $core_h)}]]
if {[llength $frozen_die] == 2} {
    puts $report [format "%-24s %12.4f" "utilization at freeze" $frozen_utilization]
}
puts $report [format "%-24s %12.3f x %.3f um" "die" $die_w $die_h]
puts $report [format "%-24s %12.3f x %.3f um" "core" $core_w $core_h]
puts $report [format "%-24s %12.4f" "die aspect" [expr {$die_w / $die_h}]]
close $report

# ==============================================================================
# Copy regions and the common band
# ==============================================================================

# The band is centred on the core, in whole rows, and its east end is taller
# where the compare buses of both copies converge.
set band_rows      [expr {round($band_height / $row_height)}]
set band_east_rows [expr {round($band_east_height / $row_height)}]
set band_y0        [expr {$core_y0 + (($core_rows - $band_rows) / 2) * $row_height}]
set band_y1        [expr {$band_y0 + $band_rows * $row_height}]
set east_y0        [expr {$core_y0 + (($core_rows - $band_east_rows) / 2) * $row_height}]
set east_y1        [expr {$east_y0 + $band_east_rows * $row_height}]
set east_x0        [expr {$core_x0 + [snap [expr {$core_w - $band_east_length}] $site_width]}]

proc add_box {region x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set primary_region [odb::dbRegion_create $block primary]
$primary_region setRegionType EXCLUSIVE
add_box $primary_region $core_x0 $band_y1 $east_x0 $core_y1
add_box $primary_region $east_x0 $east_y1 $core_x1 $core_y1

set shadow_region [odb::dbRegion_create $block shadow]
$shadow_region setRegionType EXCLUSIVE
add_box $shadow_region $core_x0 $core_y0 $east_x0 $band_y0
add_box $shadow_region $east_x0 $core_y0 $core_x1 $east_y0

set primary_group [odb::dbGroup_create $primary_region primary]
set shadow_group  [odb::dbGroup_create $shadow_region shadow]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_primary.*" $name]} {
        $primary_group addInst $inst
    } elseif {[string match "u_shadow.*" $name]} {
        $shadow_group addInst $inst
    }
}

# ==============================================================================
# Macros
# ==============================================================================

# Each copy's four instruction SRAMs stand on its outer edge in the west half,
# in facing pairs around a pin channel. The stack SRAM stands on the same edge
# in the east half with its pins to the west. The shadow mirrors the primary.
proc first_pin_offset {master} {
    set low ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$low eq "" || $y < $low} { set low $y }
            }
        }
    }
    return [um $low]
}

# M4 tracks run at 0.012 + 0.048 k, and the macro's pins must land on them,
# so the macro moves off the core edge by less than one track toward the core.
proc place_sram {inst x y orient} {
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    set offset [first_pin_offset $master]
    if {$orient in {MX R180}} { set offset [expr {$height - $offset}] }
    set miss [expr {fmod($y + $offset - 0.012, 0.048)}]
    if {$miss < 0} { set miss [expr {$miss + 0.048}] }
    if {$orient in {MX R180}} {
        set y [expr {$y + fmod(0.048 - $miss, 0.048)}]
    } else {
        set y [expr {$y - $miss}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set height [um [$master getHeight]]
    set width  [um [$master getWidth]]
    if {[string match "u_primary.*" $name]} {
        set copy primary
    } elseif {[string match "u_shadow.*" $name]} {
        set copy shadow
    } else {
        error "macro $name belongs to neither copy"
    }

    # A bank's number comes from its instance path (g_bank[2] or u_bank2).
    set kind [$master getName]
    if {$kind eq "fakeregfile_64x64" && [regexp {bank\\?\[?([0-3])} $name -> bank]} {
        set pair   [expr {$bank / 2}]
        set sites  [expr {int(ceil($width / $site_width))}]
        set gap    [expr {round($bank_channel / $site_width)}]
        # Banks 1 and 2 abut exactly: on whole sites their obstructions stood
        # 10 nm apart, which breaks the M1 to M3 spacing rules.
        set x [expr {$core_x0 + $site_width * ($sites + $gap) * ($pair + $bank % 2) + $pair * $width}]
        set orient [expr {$bank % 2 ? "R0" : "MY"}]
    } elseif {$kind eq "fakeram_256x64" && [string match "*u_stack.*" $name]} {
        set x [expr {$core_x0 + [snap [expr {$stack_west_share * $core_w}] $site_width]}]
        set orient R0
    } else {
        error "macro $name is neither an instruction bank nor a stack SRAM"
    }

    if {$copy eq "primary"} {
        set y [expr {$core_y1 - $height}]
    } else {
        set y $core_y0
        set orient [dict get {R0 MX MY R180} $orient]
    }
    place_sram $inst $x $y $orient
}

# ==============================================================================
# Pins
# ==============================================================================

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

set west_pins  [port_names {dec_*}]
set issue_pins [port_names {iss_*}]
set east_pins  [port_names {wb_* br_* fault_flag}]
set south_pins [port_names {ring_* scan_* test_mode core_clk ring_clk core_rst_n ring_rst_n}]

set placed [concat $west_pins $issue_pins $east_pins $south_pins]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} { error "port [get_full_name $port] has no edge" }
}

# Frozen pins keep the released shapes and places, so that the layout drops
# into the chip's floorplan in place of the released one.
if {$frozen_pins ne ""} {
    source $frozen_pins
} else {
    set_io_pin_constraint -pin_names $west_pins \
        -region left:[expr {$band_y0 - 6.0}]-[expr {$band_y1 + 6.0}]
    set_io_pin_constraint -pin_names $issue_pins \
        -region right:[expr {$east_y1 + 2.0}]-[expr {$core_y1 - 2.0}]
    set_io_pin_constraint -pin_names $east_pins \
        -region right:[expr {$east_y0 - 8.0}]-[expr {$east_y1}]
    set_io_pin_constraint -pin_names $south_pins \
        -region bottom:[expr {$die_w / 2.0 - 25.0}]-[expr {$die_w / 2.0 + 25.0}]
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2.0
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
