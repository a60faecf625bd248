# ==============================================================================
# check_report.tcl : item and verdict lines of the view checks
# ==============================================================================

set failures 0
set items    0

proc item {passed name text} {
    incr ::items
    if {$passed} {
        puts [format "PASS  %-34s %s" $name $text]
    } else {
        incr ::failures
        puts [format "FAIL  %-34s %s" $name $text]
    }
}

proc finish {} {
    puts "SUMMARY $::failures of $::items items failed"
    exit [expr {$::failures ? 1 : 0}]
}
