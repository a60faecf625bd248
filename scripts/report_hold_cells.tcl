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
