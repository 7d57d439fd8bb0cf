# ------------------------------------------------------------------------------
# checks.tcl    Constraint, macro and supply checks of one mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)

# A self-test hands in a broken database or constraint set of its own.
set database    [expr {[info exists ::env(CHECK_DB)]  ? $::env(CHECK_DB)  : "$flow_dir/$stage.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join [file dirname $sdc_func] $mode.sdc]}]
set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$flow_dir/checks_${stage}_$mode.rpt"}]

read_views
read_db $database

set block  [ord::get_db_block]
set faults {}
set report [open $report_name w]

# ==============================================================================
# Constraints
# ==============================================================================

# The SDC must read without a single message, since every message of the
# reader is an object that matched nothing or a command that did nothing.
with_output_to_variable sdc_text { read_sdc $constraints }
source $rc_script
foreach line [split [string trim $sdc_text] "\n"] {
    if {$line ne ""} { lappend faults "sdc: $line" }
}

estimate_parasitics -placement
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# An endpoint that only a delay bound times (set_max_delay from an
# asynchronous input) counts as constrained.
proc bounded {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return 0 }
    set slack [get_property [lindex $pins 0] slack_max]
    expr {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20}
}

set bounded_count 0
foreach line [split [string trim $setup_text] "\n"] {
    if {$line eq ""} continue
    if {[regexp {^  (\S+)$} $line -> endpoint]} {
        if {[bounded $endpoint]} {
            incr bounded_count
        } else {
            lappend faults "unconstrained: $endpoint"
        }
    } elseif {![regexp {unconstrained endpoints} $line]} {
        lappend faults "constraints: $line"
    }
}
puts $report "== endpoints bounded by a delay limit alone: $bounded_count"
puts $report "== check_setup ($mode)\n$setup_text"

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts $report "== macros: [llength $macros]"

# ==============================================================================
# Supply pins
# ==============================================================================

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_supply
            if {$open_supply <= 20} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
puts $report "== supply pins off their net: $open_supply"

# Cells join the rails only once they are legal, so the stages before
# detailed placement check the grid alone.
set grid_scope [expr {$stage eq "placed" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        lappend faults "grid $net: $message"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

foreach fault $faults { puts $report "FAULT $fault" }
puts $report "faults: [llength $faults]"
close $report
if {[llength $faults]} {
    foreach fault [lrange $faults 0 30] { puts "FAULT $fault" }
    error "[llength $faults] checks failed in mode $mode at $stage"
}
