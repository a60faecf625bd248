# ==============================================================================
# check_views_timing.tcl : hand-off netlist, SPEF and SDC against sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Tolerances, in ns
# ------------------------------------------------------------------------------

# Sign-off extracts with its own tool, and the router's extraction reads about
# 6% more capacitance with the same rules. That cost up to 0.17 ns on the
# longest port path (reg_addr to u_regs in shift mode), and gained up to
# 0.06 ns where a launch clock pays more than its capture. Each side
# chooses the reference pin of the budgets on its own parasitics, too.
set optimism_tolerance  0.070
set pessimism_tolerance 0.200

# Asynchronous inputs bounded by set_max_delay alone
set unclocked_inputs {core_rst_n reg_rst_n}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] check_report.tcl]

# A set_max_delay from the port
proc bounded_by_max_delay {sdc port} {
    foreach command [split [string map [list "\\\n" " "] $sdc] \n] {
        set from [string first " -from " $command]
        if {[string match "set_max_delay *" $command] && $from >= 0
                && [string first "\[get_ports {$port}\]" $command $from] >= 0} {
            return 1
        }
    }
    return 0
}

# An endpoint whose only timed path starts at one of those inputs
proc timed_from_unclocked {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        return 0
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    expr {[llength $paths] && [get_full_name [get_property [lindex $paths 0] startpoint]] in $::unclocked_inputs
        && [bounded_by_max_delay $::text [get_full_name [get_property [lindex $paths 0] startpoint]]]}
}

# Worst setup and hold against sign-off
proc compare_worst {label directional} {
    foreach side {max min} {
        set views   [worst_slack -$side]
        set signoff [dict get $::signoff_worst $side]
        set delta   [expr {$views - $signoff}]
        set check   [expr {$side eq "max" ? "setup" : "hold"}]
        puts $::figures "worst_$label\t$::mode\t$::corner\t$check\t[format %.4f $views]\t[format %.4f $signoff]"
        set text [format "views %.4f, sign-off %.4f, %+.4f ns" $views $signoff $delta]
        if {$directional} {
            item [expr {$delta <= $::optimism_tolerance}] slack/$::tag/$label/$check "$text, slow grade so not above sign-off"
        } else {
            item [expr {$delta <= $::optimism_tolerance && -$delta <= $::pessimism_tolerance}] slack/$::tag/$label/$check $text
        }
    }
}

# Slack and endpoint of the worst path
proc path_slack {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc port_option {port} {
    expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {VIEW_LIBS VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_MODE VIEW_CORNER VIEW_ROLE COMMON_SDC SIGNOFF_TSV FIGURES DESIGN_TOP CHECK_PORTS} {
    if {![info exists ::env($name)]} {
        item 0 inputs/$name "not set"
        finish
    }
}
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tag    $mode/$corner
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(SIGNOFF_TSV)] {
    if {![file readable $file]} {
        item 0 inputs/$tag "cannot read $file"
        finish
    }
}

# Sign-off figures: the worst slacks, and each endpoint's worst setup path as
# {endpoint {slack startpoint}}
set signoff_worst {}
set signoff_ends {}
set in [open $::env(SIGNOFF_TSV)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        worst {
            dict set signoff_worst [lindex $fields 1] [lindex $fields 2]
        }
        slack {
            lassign $fields kind side role port slack end start
            if {$side eq "max"} {
                dict set signoff_ends $end [list $slack $start]
            }
        }
    }
}
close $in
if {![dict exists $signoff_worst max] || ![dict exists $signoff_worst min]} {
    item 0 inputs/signoff "no worst slack in $::env(SIGNOFF_TSV)"
    finish
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(VIEW_SPEF)

# The SDC must stand alone: no source, read or include, and nothing from the
# sign-off installation.
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
set reads {}
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {\m(source|read_sdc|include|package)\M|/opt/signoff|\$::?env} $line]} {
        lappend reads [string range $line 0 60]
    }
}
item [expr {![llength $reads]}] sdc/$mode/stands_alone "[llength $reads] lines read other files [lrange $reads 0 2]"

set ::clock_tree_built 1
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
    item 0 sdc/$tag/read "$message"
    finish
}
item 1 sdc/$tag/read [file tail $::env(VIEW_SDC)]

# The reset inputs have no input delay by design: each is bounded by
# set_max_delay from its port, with no clock to count from. Those ports, and
# endpoints that only they reach (the first reset stage in shift mode, where
# test_mode bypasses the synchronizer), are the only warnings taken.
with_output_to_variable setup_report { check_setup -verbose }
set waived {}
set warnings {}
set heading ""
foreach line [split $setup_report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set object [string trim $line]
    if {[string match "*missing set_input_delay*" $heading] && $object in $unclocked_inputs
            && [bounded_by_max_delay $text $object]} {
        lappend waived $object
    } elseif {[string match "*unconstrained endpoint*" $heading] && [timed_from_unclocked $object]} {
        lappend waived $object
    } else {
        lappend warnings "$heading $object"
    }
}
if {$heading ne "" && ![llength $warnings] && ![llength $waived]} {
    lappend warnings $heading
}
item [expr {![llength $warnings]}] sdc/$tag/check_setup \
    "[llength $warnings] warnings [lrange $warnings 0 3], waived: [expr {[llength $waived] ? $waived : {none}}]"

# A driver whose net has no load has no parasitics to annotate.
suppress_msg 101
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    set bare {}
    set loose 0
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string map {\\ {}} [string trim $line]]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend bare $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr loose
        } else {
            lappend bare $name
        }
    }
    item [expr {![llength $bare]}] spef/$corner/annotation \
        "[llength $bare] loaded drivers unannotated [lrange $bare 0 3], $loose drivers without load"
} else {
    item 0 spef/$corner/annotation "cannot read report_parasitic_annotation"
}

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

set figures [open $::env(FIGURES) w]
puts $figures "# figure\tmode\tcorner\tname\tviews\tsignoff"

# As delivered, the SDC holds the slow corner's late derates, which sign-off
# relaxes at the typical and fast corners. They also delay the capture clock
# of hold checks, so there both setup and hold may read lower than sign-off.
compare_worst delivered [expr {$::env(VIEW_ROLE) ne "slow"}]

# The rest is timed at the corner's own grade, as sign-off times it.
if {$::env(VIEW_ROLE) ne "slow"} {
    set in [open $::env(COMMON_SDC)]
    set common [read $in]
    close $in
    if {![regexp "set grade\\($::env(VIEW_ROLE)\\)\\s*\\{(\[^\}\]*)\\}" $common -> grade] || [llength $grade] != 6} {
        item 0 inputs/grade "no derates for $::env(VIEW_ROLE) in $::env(COMMON_SDC)"
        finish
    }
    lassign $grade cell_late cell_early net_late net_early sram_late sram_early
    set_timing_derate -late  -cell_delay $cell_late
    set_timing_derate -early -cell_delay $cell_early
    set_timing_derate -late  -net_delay  $net_late
    set_timing_derate -early -net_delay  $net_early
    foreach cell [get_lib_cells */sky130_sram_*] {
        set_timing_derate -late  -cell_delay $sram_late  $cell
        set_timing_derate -early -cell_delay $sram_early $cell
    }
    compare_worst graded 0
}

# Early and late rising arrival at each reference pin of the budgets, which
# the model check adds to them
foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[info exists seen($pin)]} continue
    set seen($pin) 1
    with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $pin]]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+)} $arrival] {
        puts $figures "reference\t$mode\t$corner\t$clock\t$early\t$late\t$pin"
    }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Sign-off lists one path an endpoint, so an input port is compared on the
# worst path that sign-off lists from it, to the same endpoint here. An output
# port is its own endpoint.
set compared {}
foreach port $::env(CHECK_PORTS) {
    if {![llength [get_ports -quiet $port]]} {
        item 0 port/$tag/$port "no such port"
        continue
    }
    set option [port_option $port]
    set signoff ""
    set endpoint $port
    if {$option eq "-to"} {
        if {[dict exists $signoff_ends $port]} {
            set signoff [lindex [dict get $signoff_ends $port] 0]
        }
    } else {
        dict for {end entry} $signoff_ends {
            lassign $entry slack start
            if {$start eq $port && ($signoff eq "" || $slack < $signoff)} {
                set signoff $slack
                set endpoint $end
            }
        }
    }
    if {$signoff eq ""} {
        item 0 port/$tag/$port "sign-off lists no setup path from or to it"
        continue
    }
    set through [expr {$option eq "-to" ? [list -to [get_ports $port]] : [list -from [get_ports $port] -to [get_pins $endpoint]]}]
    lassign [path_slack max {*}$through] views
    if {$views eq ""} {
        item 0 port/$tag/$port "no timed path to $endpoint"
        continue
    }
    set delta [expr {$views - $signoff}]
    puts $figures "port\t$mode\t$corner\t$port\t[format %.4f $views]\t[format %.4f $signoff]\t$endpoint"
    item [expr {$delta <= $optimism_tolerance && -$delta <= $pessimism_tolerance}] port/$tag/$port \
        [format "views %.4f, sign-off %.4f, %+.4f ns, path to %s" $views $signoff $delta $endpoint]
    lappend compared $port
}

# Worst setup and hold of each port over all its paths, which a timing model
# gives as one arc
foreach port $compared {
    foreach side {max min} {
        lassign [path_slack $side [port_option $port] [get_ports $port]] slack endpoint
        if {$slack ne ""} {
            puts $figures "port_worst\t$mode\t$corner\t$port\t$side\t[format %.4f $slack]\t$endpoint"
        }
    }
}

close $figures

finish
