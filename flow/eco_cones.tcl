# ------------------------------------------------------------------------------
# eco_cones.tcl    Changed cones copied into the routed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set eco_dir $::env(ECO_DIR)
read_views
read_db $::env(ECO_START)
source $eco_dir/cones.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Registers by RTL name
# ==============================================================================

# Layout and synthesis give a register the same name up to the suffix after
# '$', which follows the mapped flop type. The layout escapes bus brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set name [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0]
    if {[dict exists $registers $name]} { error "two registers are named $name" }
    dict set registers $name $inst
}

# ==============================================================================
# Cone inputs and nets
# ==============================================================================

set touched [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc output_net_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$inst_name/$pin has no net" }
    return [$iterm getNet]
}

# An input port's net feeds the port's own buffer, whose output is the net
# that the logic reads.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            return [output_net_of [$inst getName] Y]
        }
    }
    return $net
}

proc new_output_name {register} { return "[string map {\[ _ \] _} $register]_eco_qn" }

proc resolve {token} {
    global registers
    set block [ord::get_db_block]
    set kind [lindex [split $token :] 0]
    set name [string range $token [expr {[string length $kind] + 1}] end]
    switch $kind {
        net - new {
            if {$kind eq "new"} { set name [new_output_name $name] }
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        port { return [port_net $name] }
        register {
            set pin [file tail $name]
            set register [string range $name 0 end-[expr {[string length $pin] + 1}]]
            if {![dict exists $registers $register]} { error "no register $register in the layout" }
            return [output_net_of [[dict get $registers $register] getName] $pin]
        }
        cell - macro {
            set pin [lindex [split $name /] end]
            return [output_net_of [string range $name 0 end-[expr {[string length $pin] + 1}]] $pin]
        }
    }
    error "cannot read cone token $token"
}

# ==============================================================================
# Copied cells
# ==============================================================================

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "$name already exists" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin token} $pins {
        set net [resolve $token]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $name
}

# ==============================================================================
# Changed and new registers
# ==============================================================================

# A changed register keeps its cell, place and clock, and only its D pin moves
# to the copied cone. A new register is a scan flop whose clock and scan pins
# are joined once it is placed.
set changed 0
set added {}
foreach entry $eco_registers {
    lassign $entry name kind synthesized master_name d_token clock_root
    if {$kind eq "changed"} {
        if {![dict exists $registers $name]} { error "changed register $name is not in the layout" }
        set d_pin [[dict get $registers $name] findITerm D]
        touch [$d_pin getNet]
        $d_pin disconnect
        set net [resolve $d_token]
        $d_pin connect $net
        touch $net
        incr changed
        continue
    }
    if {[dict exists $registers $name]} { error "new register $name is already in the layout" }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {\[ \\\[ \] \\\]} $synthesized]]
    set net [resolve $d_token]
    [$inst findITerm D] connect $net
    touch $net
    set output [resolve "new:$name"]
    [$inst findITerm QN] connect $output
    touch $output
    lappend added [list [$inst getName] $clock_root]
    lappend new_cells [$inst getName]
}

# ==============================================================================
# Record
# ==============================================================================

set file [open $eco_dir/new_cells.txt w]
foreach name $new_cells { puts $file $name }
close $file

set file [open $eco_dir/new_registers.txt w]
foreach entry $added { puts $file $entry }
close $file

set file [open $eco_dir/1_cones.nets w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

puts "eco_cones: [llength $eco_cells] cells copied, $changed registers rewired, [llength $added] registers added,\
      [dict size $touched] nets touched"
write_db $eco_dir/1_cones.odb
