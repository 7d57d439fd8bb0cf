# ------------------------------------------------------------------------------
# layout_picture.tcl    PNG of a placed gavial_dcls layout
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply mesh over them
set display {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# PICTURE_HIDE lists more to leave out, each a layer or the path of a display
# control (Instances/Physical/Fill cell)
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach item $::env(PICTURE_HIDE) {
        if {[string first / $item] >= 0} {
            lappend display -display_option [list $item false]
        } elseif {[[ord::get_db_tech] findLayer $item] ne "NULL"} {
            lappend display -display_option [list Layers/$item false]
        } else {
            error "PICTURE_HIDE names $item, which is neither a layer nor a display control"
        }
    }
}

save_image -width $::env(PICTURE_WIDTH) {*}$display $::env(PICTURE_PNG)
