# ------------------------------------------------------------------------------
# check_common.tcl    Verdict lines and layout reading of own checks
# ------------------------------------------------------------------------------

source flow/settings.tcl

set failures 0

proc verdict {check rule passed figure} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-4s  %s: %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $rule $figure]
}

proc info_line {check rule figure} {
    puts [format "info  %s: %-34s %s" $check $rule $figure]
}

proc finish {check} {
    global failures
    puts "$check: $failures failed"
    if {$failures} { exit 1 }
    exit 0
}

proc abort {check reason} {
    verdict $check "check ran" 0 $reason
    finish $check
}

proc read_layout {check def_file} {
    global tech_lef cell_lefs macro_lefs
    if {![file isfile $def_file]} { abort $check "$def_file is missing" }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $def_file
    info_line $check "layout" $def_file
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
