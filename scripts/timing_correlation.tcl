# ==============================================================================
# timing_correlation.tcl : worst sign-off setup paths in the flow's timer
# ==============================================================================

set script_name timing_correlation
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {CORR_STAGE CORR_SPEF CORR_SIGNOFF CORR_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}
set path_count [expr {[info exists ::env(CORR_COUNT)] ? $::env(CORR_COUNT) : 10}]
set tolerance  [expr {[info exists ::env(CORR_TOLERANCE)] ? $::env(CORR_TOLERANCE) : 0.050}]

# ------------------------------------------------------------------------------
# Sign-off slacks
# ------------------------------------------------------------------------------

# One line per endpoint: side, check, port flag, slack, endpoint, startpoint.
# Register setup checks are compared. Output budgets are the views check's.
set signoff_tsv $::env(CORR_SIGNOFF)/sta.tsv
if {![file readable $signoff_tsv]} {
    error "$script_name: cannot read $signoff_tsv"
}
set signoff_paths {}
set signoff_slack [dict create]
set in [open $signoff_tsv]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "$script_name: unreadable line in $signoff_tsv: $line"
    }
    lassign $fields - - check - slack end start
    dict set signoff_slack $end $slack
    if {$check eq "setup"} {
        lappend signoff_paths [list $slack $end $start]
    }
}
close $in
set signoff_paths [lrange [lsort -real -index 0 $signoff_paths] 0 [expr {$path_count - 1}]]
if {[llength $signoff_paths] < $path_count} {
    error "$script_name: $signoff_tsv holds [llength $signoff_paths] setup paths, not $path_count"
}

# ------------------------------------------------------------------------------
# Path reports taken apart
# ------------------------------------------------------------------------------

# Launch and capture latency, data delay, uncertainty, common-path pessimism
# and setup time of one report in full_clock_expanded format. The start and
# end are instance or port names.
proc path_parts {text start end} {
    set edges {}
    set launch_pin ""
    set capture_pin ""
    set arrival ""
    set parts [dict create uncertainty 0.0 crpr 0.0 setup 0.0]
    foreach line [split $text \n] {
        if {[regexp {(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            lappend edges $time
        } elseif {[regexp {(-?\d+\.\d+)\s+[\^v] (\S+)} $line -> time pin]} {
            set owner [lindex [split $pin /] 0]
            if {$arrival eq "" && $launch_pin eq "" && ($pin eq $start || $owner eq $start)} {
                set launch_pin $time
            } elseif {$arrival ne "" && $capture_pin eq "" && $owner eq $end} {
                set capture_pin $time
            }
        } elseif {[regexp {(-?\d+\.\d+)\s+data arrival time} $line -> time] && $arrival eq ""} {
            set arrival $time
        } elseif {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty} $line -> value]} {
            dict set parts uncertainty $value
        } elseif {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $line -> value]} {
            dict set parts crpr $value
        } elseif {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time} $line -> value]} {
            dict set parts setup $value
        } elseif {[regexp {(-?\d+\.\d+)\s+slack \(} $line -> value]} {
            dict set parts slack $value
        }
    }
    if {[llength $edges] < 2 || $launch_pin eq "" || $capture_pin eq "" || $arrival eq "" || ![dict exists $parts slack]} {
        error "$::script_name: cannot take apart the path from $start to $end"
    }
    lassign $edges launch_edge capture_edge
    dict set parts launch  [expr {$launch_pin - $launch_edge}]
    dict set parts data    [expr {$arrival - $launch_pin}]
    dict set parts capture [expr {$capture_pin - $capture_edge}]
    return $parts
}

proc instance_of {pin} {
    expr {[string first / $pin] < 0 ? $pin : [join [lrange [split $pin /] 0 end-1] /]}
}

# The sign-off's setup.rpt holds the worst few paths of each group. Those of
# the compared paths are taken apart, by endpoint.
set signoff_parts [dict create]
set report_file $::env(CORR_SIGNOFF)/setup.rpt
if {![file readable $report_file]} {
    error "$script_name: cannot read $report_file"
}
set in [open $report_file]
set blocks [regsub -all {\nStartpoint: } \n[read $in] "\x01Startpoint: "]
close $in
set compared {}
foreach entry $signoff_paths {
    lassign $entry - end start
    dict set compared [instance_of $end] [instance_of $start]
}
foreach block [lrange [split $blocks \x01] 1 end] {
    if {![regexp {Startpoint: (\S+).*?Endpoint: (\S+)} $block -> start end]} {
        error "$script_name: no start or end point in a report of $report_file"
    }
    if {[dict exists $compared $end] && [dict get $compared $end] eq $start && ![dict exists $signoff_parts $end]} {
        dict set signoff_parts $end [path_parts $block $start $end]
    }
}

# ------------------------------------------------------------------------------
# Flow's timer
# ------------------------------------------------------------------------------

set clock_tree_built 1
load_stage $::env(CORR_STAGE)

# The worst path from a start point (port, register output or clock pin) to
# an end point, slow scene
proc flow_path {start end} {
    if {[string first / $start] < 0} {
        set from [list -from [get_ports $start]]
    } elseif {[get_property [get_pins $start] direction] eq "output"} {
        set from [list -through [get_pins $start]]
    } else {
        set from [list -from [get_pins $start]]
    }
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable report {
        report_checks -path_delay max -scenes slow {*}$from -to $to -format full_clock_expanded -digits 4
    }
    path_parts $report [instance_of $start] [instance_of $end]
}

proc time_paths {name} {
    foreach entry $::compared_paths {
        lassign $entry - end start
        dict set ::flow_parts $name $end [flow_path $start $end]
    }
    dict set ::flow_worst $name [worst_slack -max -scene slow]
}

# Parasitics: the stage's own files, then, where CORR_EXTRACT names a folder,
# the flow's extraction run anew on the same database. The flow's own worst
# setup path on the stage's files is compared as well.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CORR_SPEF)/$design_top.$corner.spef
}
set worst_path [lindex [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack] 0]
set worst_end [get_full_name [get_property $worst_path endpoint]]
if {![dict exists $signoff_slack $worst_end]} {
    error "$script_name: the sign-off has no setup slack at $worst_end"
}
set compared_paths [concat $signoff_paths [list [list [dict get $signoff_slack $worst_end] $worst_end \
    [get_full_name [get_property $worst_path startpoint]]]]]

set sets [dict create stage $::env(CORR_SPEF)]
time_paths stage
if {[info exists ::env(CORR_EXTRACT)] && $::env(CORR_EXTRACT) ne ""} {
    extract_corners $::env(CORR_EXTRACT)
    dict set sets extracted $::env(CORR_EXTRACT)
    time_paths extracted
}
set last [lindex [dict keys $sets] end]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set fields {launch data capture crpr uncertainty setup}
set table [open $::env(CORR_TABLE) w]
puts $table [join [concat parasitics rank endpoint startpoint flow signoff difference \
    [lmap field $fields {string cat flow_ $field}] [lmap field $fields {string cat signoff_ $field}]] \t]

set failed 0
dict for {name folder} $sets {
    puts ""
    puts "Parasitics: $name ($folder)"
    puts [format "%-5s %-36s %-36s %8s %8s %8s" rank endpoint startpoint flow sign-off diff]
    set rank 0
    foreach entry $compared_paths {
        lassign $entry slack end start
        set rank [expr {$rank == $path_count ? "worst" : $rank + 1}]
        set flow [dict get $flow_parts $name $end]
        set difference [expr {[dict get $flow slack] - $slack}]
        set mark ""
        if {abs($difference) > $tolerance} {
            set mark *
            if {$name eq $last && $rank ne "worst"} {
                incr failed
            }
        }
        puts [format "%-5s %-36s %-36s %+8.3f %+8.3f %+8.3f %s" $rank [instance_of $end] [instance_of $start] \
            [dict get $flow slack] $slack $difference $mark]
        set row [list $name $rank $end $start [format %.4f [dict get $flow slack]] [format %.4f $slack] [format %.4f $difference]]
        foreach field $fields {
            lappend row [format %.4f [dict get $flow $field]]
        }
        foreach field $fields {
            lappend row [expr {[dict exists $signoff_parts [instance_of $end]]
                ? [format %.4f [dict get $signoff_parts [instance_of $end] $field]] : "-"}]
        }
        puts $table [join $row \t]
    }
    puts [format "worst setup in the flow: %+.3f ns" [dict get $flow_worst $name]]
}
close $table

# Parts of each path beyond the tolerance on the stage's files, flow minus a
# reference: the sign-off's own report where it holds the path (S), else the
# flow on the extraction run anew (E). The slack column is the flow's slack
# less the reference's.
puts ""
puts "Parts beyond [format %.3f $tolerance] ns on the stage's parasitics, flow minus reference, ns"
puts [format "%-36s %3s %8s %8s %8s %8s %8s %8s %8s" endpoint ref launch data capture crpr uncert setup slack]
foreach entry $compared_paths {
    lassign $entry slack end start
    set flow [dict get $flow_parts stage $end]
    if {abs([dict get $flow slack] - $slack) <= $tolerance} continue
    if {[dict exists $signoff_parts [instance_of $end]]} {
        set reference [dict get $signoff_parts [instance_of $end]]
        set label S
    } elseif {[dict exists $sets extracted]} {
        set reference [dict get $flow_parts extracted $end]
        set label E
    } else {
        continue
    }
    set line [format "%-36s %3s" [instance_of $end] $label]
    foreach field [concat $fields slack] {
        append line [format " %+8.4f" [expr {[dict get $flow $field] - [dict get $reference $field]}]]
    }
    puts $line
}

puts ""
puts "$script_name: [expr {$path_count - $failed}] of $path_count paths within [format %.3f $tolerance] ns of sign-off on $last parasitics"
if {$failed} {
    puts "$script_name: FAIL"
    exit 1
}
puts "$script_name: PASS"
