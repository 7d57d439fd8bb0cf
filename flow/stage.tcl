# ------------------------------------------------------------------------------
# stage.tcl    Opening and saving of layout checkpoints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# A trial overrides settings from a file of its own, named by FLOW_TRIAL, in
# a flow folder of its own; the committed flow never sets it.
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    source $::env(FLOW_TRIAL)
}

# Layout up to placement runs at the slow corner alone. From the clock tree on,
# stages load several corners, so that setup and hold are repaired together.
proc read_views {{corners SS}} {
    global tech_lef cell_lefs macro_lefs
    if {[llength $corners] > 1} { define_corners {*}$corners }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_constraints {} {
    global sdc_func rc_script dont_use
    read_sdc $sdc_func
    source $rc_script
    set_dont_use $dont_use
}

# Stages after the floorplan start from the previous checkpoint.
proc open_stage {previous {corners SS}} {
    global flow_dir
    read_views $corners
    read_db $flow_dir/$previous.odb
    read_constraints
}

# Later repairs would size, drop or turn into inverters the buffer that every
# switching port needs, so each port's own buffer is kept as it is.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [llength $iterms] == 1} {
                set_dont_touch [get_cells [$inst getName]]
                incr kept
            }
        }
    }
    return $kept
}

# Settings that only the router's own commands can make come from the tool
# layer, which names the file in LAYOUT_SETTINGS.
proc apply_layout_settings {} {
    if {![info exists ::env(LAYOUT_SETTINGS)]} { error "LAYOUT_SETTINGS is not set" }
    source $::env(LAYOUT_SETTINGS)
}

# The router's own repair of a built tree comes from the tool layer too
# (TREE_REPAIR).
proc repair_tree {} {
    if {![info exists ::env(TREE_REPAIR)]} { error "TREE_REPAIR is not set" }
    source $::env(TREE_REPAIR)
}

# Port budgets follow the tree once it stands, so every mode's SDC is read
# again with the tree in place. The first mode keeps the corner scenes, and
# every other mode gets a scene MODE_CORNER for each corner. Parasitics read
# from files reach the other modes' scenes only by name (spef_names holds a
# name for each corner).
proc read_modes {modes corners {spef_names {}}} {
    global sdc_func
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        read_sdc [file join [file dirname $sdc_func] $mode.sdc]
        if {$mode eq [lindex $modes 0]} continue
        foreach corner $corners {
            set parasitics [expr {[dict exists $spef_names $corner] ? [list -spef [dict get $spef_names $corner]] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner] {*}$parasitics
        }
    }
    set_mode [lindex $modes 0]
}

# The SDC picks the register nearest the mean clock arrival as the reference
# of the port budgets, so it is read again once the wires are better known.
proc reread_modes {modes} {
    global sdc_func
    foreach mode $modes {
        set_mode $mode
        read_sdc [file join [file dirname $sdc_func] $mode.sdc]
    }
    set_mode [lindex $modes 0]
}

proc scene_name {mode corner modes} {
    expr {$mode eq [lindex $modes 0] ? $corner : "${mode}_$corner"}
}

# New cells of every step take their supply pins from the grid's rules.
proc save_stage {name} {
    global flow_dir
    global_connect
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}
