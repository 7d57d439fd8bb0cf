# ------------------------------------------------------------------------------
# stage.tcl    Opening and saving of layout checkpoints
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Layout runs at the slow corner, and only the timing reports read FF.
proc read_views {{corner SS}} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

proc read_constraints {} {
    global sdc_func rc_script dont_use
    read_sdc $sdc_func
    source $rc_script
    set_dont_use $dont_use
}

# Stages after the floorplan start from the previous checkpoint.
proc open_stage {previous} {
    global flow_dir
    read_views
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

# New cells of every step take their supply pins from the grid's rules.
proc save_stage {name} {
    global flow_dir
    global_connect
    write_db  $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}
