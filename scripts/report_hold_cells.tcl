# ==============================================================================
# report_hold_cells.tcl : hold-repair cells against the worst setup paths
# ==============================================================================

set script_name report_hold_cells
source [file join [file dirname [info script]] clock_session.tcl]

foreach name {HOLD_CELL_LISTS HOLD_WINDOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}

# ------------------------------------------------------------------------------
# Cells that hold repair added or resized, as the netlist still holds them
# ------------------------------------------------------------------------------

set present [dict create]
foreach cell [get_cells *] {
    dict set present [get_full_name $cell] [get_property $cell ref_name]
}

set hold_cells [dict create]
foreach file $::env(HOLD_CELL_LISTS) {
    if {![file readable $file]} {
        error "$script_name: cannot read $file"
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 3 || [lindex $line 0] ni {added resized}} {
            error "$script_name: unreadable line in $file: $line"
        }
        lassign $line kind name master
        if {[dict exists $present $name]} {
            dict set hold_cells $name $kind
        }
    }
    close $in
}

foreach kind {added resized} {
    set count($kind) 0
    set area($kind) 0.0
}
dict for {name kind} $hold_cells {
    set lib_cell [lindex [get_lib_cells */[dict get $present $name]] 0]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [get_property $lib_cell area]}]
}
puts [format "HOLD_CELLS %s added %d (%.1f um2) resized %d (%.1f um2)" $label \
    $count(added) $area(added) $count(resized) $area(resized)]

# ------------------------------------------------------------------------------
# Path class of each hold-repair cell
# ------------------------------------------------------------------------------

# Cells with a clock pin (registers, clock gates and SRAMs) end a path.
proc ends_paths {inst} {
    set cell [get_property $inst ref_name]
    if {![info exists ::path_end($cell)]} {
        set ::path_end($cell) 0
        foreach pin [get_lib_pins -quiet */$cell/*] {
            if {[get_property $pin is_clock]} {
                set ::path_end($cell) 1
            }
        }
    }
    return $::path_end($cell)
}

proc output_pins {inst} {
    get_pins -of_objects $inst -filter "direction == output"
}

# Pins at the end of the paths through a cell's outputs, and the number of
# output ports among those ends
proc endpoints {inst} {
    set ::output_ports 0
    set found {}
    set pending [output_pins $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                incr ::output_ports
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set owner [$load instance]
            if {[ends_paths $owner]} {
                lappend found $load
            } else {
                lappend pending {*}[output_pins $owner]
            }
        }
    }
    return $found
}

# Register that launches into a scan pin, through buffers and hold cells, or
# the scan input port
proc launcher {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ni {"" NULL}} {
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
            return port
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set owner [$driver instance]
        if {[ends_paths $owner]} {
            return $owner
        }
        set inputs [get_pins -of_objects $owner -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set net [get_nets -quiet -of_objects $inputs]
    }
    return ""
}

set stage_of [dict create]
foreach file $::env(HOLD_CELL_LISTS) {
    set stage [regsub {^hold_cells_} [file rootname [file tail $file]] {}]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "added"} {
            dict set stage_of [lindex $line 1] $stage
        }
    }
    close $in
}

# A cell that serves several classes is counted once, under the first of scan
# shift, port and functional that it serves. Scan paths carry no hold check in
# the functional mode, so a scan pin at the end of a cell's fanout marks it;
# otherwise its worst hold path tells a port path from a register path.
set classes {scan port functional}
set tally [dict create]
set several 0
set unclassified {}
foreach cell [lsort [dict keys $present]] {
    if {![regexp {^hold\d+$} $cell]} continue
    set inst [get_cells $cell]
    set serves {}
    set leaves {}
    set registers 0
    set ends [endpoints $inst]
    if {$output_ports} {
        lappend serves port
    }
    foreach end $ends {
        if {[get_property $end lib_pin_name] ni {SCD SCE}} {
            incr registers
        } else {
            lappend serves scan
            if {[get_property $end lib_pin_name] eq "SCE"} {
                lappend leaves enable
                continue
            }
            set launch [launcher $end]
            if {$launch eq "port"} {
                lappend leaves scan_in
                continue
            }
            set capture [get_nets -quiet -of_objects [get_pins -of_objects [$end instance] -filter "lib_pin_name == CLK"]]
            if {$launch ne "" && $capture ne ""} {
                set source [get_nets -quiet -of_objects [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]]
                lappend leaves [expr {[get_full_name $source] eq [get_full_name $capture] ? "same" : "crossing"}]
            }
        }
    }
    if {$registers} {
        set path [lindex [find_timing_paths -path_delay min -through [output_pins $inst] -group_path_count 1] 0]
        if {$path ne ""} {
            lappend serves [expr {[[get_property $path startpoint] is_top_level_port] ? "port" : "functional"}]
        }
    }
    set serves [lsort -unique $serves]
    if {![llength $serves]} {
        lappend unclassified $cell
        continue
    }
    if {[llength $serves] > 1} {
        incr several
    }
    set class [lindex [lmap one $classes { expr {$one in $serves ? $one : [continue]} }] 0]
    set stage [expr {[dict exists $stage_of $cell] ? [dict get $stage_of $cell] : "unlisted"}]
    set leaf -
    if {$class eq "scan"} {
        set leaf [lindex [lmap one {enable scan_in crossing same} { expr {$one in $leaves ? $one : [continue]} }] 0]
    }
    if {$leaf eq ""} {
        set leaf other
    }
    dict incr tally "$stage $class $leaf"
    puts "HOLD_CELL $cell $stage $class $leaf [join $serves ,]"
}
dict for {key cells} $tally {
    puts "HOLD_CLASS $label $key $cells"
}
puts "HOLD_SEVERAL $label $several"
if {[llength $unclassified]} {
    puts "FAIL  hold_cells/$label  [llength $unclassified] hold-repair cells reach no path end: [lrange $unclassified 0 9]"
    exit 1
}

# ------------------------------------------------------------------------------
# Setup paths within the window of the worst slack
# ------------------------------------------------------------------------------

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
    error "$script_name: no setup path at $label"
}
set worst_slack [get_property $worst slack]
set limit [expr {$worst_slack + $::env(HOLD_WINDOW)}]

set endpoints 0
set paths 0
set crossing 0
foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint -sort_by_slack] {
    incr paths
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![info exists seen($endpoint)]} {
        set seen($endpoint) 1
        incr endpoints
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [get_full_name [$pin instance]]
        if {[dict exists $hold_cells $inst]} {
            incr crossing
            puts [format "THROUGH %s %.3f %s -> %s" $inst [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] $endpoint]
            break
        }
    }
}
puts [format "WINDOW %s worst %.3f limit %.3f endpoints %d paths %d through_hold_cells %d" \
    $label $worst_slack $limit $endpoints $paths $crossing]
if {$crossing} {
    puts "FAIL  hold_cells/$label  $crossing paths within $::env(HOLD_WINDOW) ns of the worst pass a hold-repair cell"
    exit 1
}
puts "PASS  hold_cells/$label"
