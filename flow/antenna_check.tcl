# ==============================================================================
# antenna_check.tcl : antenna faults of the routed DEF, as sign-off finds them
# ==============================================================================

# The router's own antenna check passes a long met3 wire into an SRAM pin that
# the sign-off's check fails on its side-area ratio, so the routed design is
# checked here with the sign-off's checker, and each failing pin is listed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report

# Pins whose ratio is violated, one "instance pin" a line
set out [open $::env(ANTENNA_PINS) w]
set in [open $report]
set pin ""
set count 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst name]} {
        set pin [list [string map {\\ ""} $inst] $name]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        puts $out $pin
        incr count
        set pin ""
    }
}
close $in
close $out
puts "antenna check: $count pins violated"
