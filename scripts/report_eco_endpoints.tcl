# ==============================================================================
# report_eco_endpoints.tcl : slack of the registers behind changed logic
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name report_eco_endpoints
source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

foreach name {ECO_SPARES ECO_ENDPOINTS ECO_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The changed design finds the register inputs that the used spare cells
# reach and writes them down. The other design is timed at the same pins.
if {[file exists $::env(ECO_SPARES)]} {
    set file [open $::env(ECO_SPARES)]
    set spares [split [string trim [read $file]] \n]
    close $file
    # Each spare flop's data input is an endpoint, and so is every register
    # input that the spares' outputs reach through gates and buffers.
    set endpoints {}
    set queue {}
    foreach spare $spares {
        set cell [get_cells -quiet $spare]
        if {![llength $cell]} {
            error "$script_name: no cell $spare"
        }
        if {[regexp {__s?e?df} [get_property $cell ref_name]]} {
            lappend endpoints [get_full_name [get_pins -of_objects $cell -filter "name == D"]]
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            lappend queue [get_nets -of_objects $pin]
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {__s?e?df} [get_property $cell ref_name]]} {
                lappend endpoints [get_full_name $pin]
                continue
            }
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend queue [get_nets -of_objects $out]
            }
        }
    }
    set endpoints [lsort -unique $endpoints]
    set file [open $::env(ECO_ENDPOINTS) w]
    puts $file [join [lsort -dictionary $endpoints] \n]
    close $file
}
set file [open $::env(ECO_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
if {![llength $endpoints]} {
    error "$script_name: no endpoint"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# An endpoint that the design lacks, or that no path reaches, prints a dash.
set check [expr {$::env(SIGNOFF_ROLE) eq "fast" ? "hold" : "setup"}]
set property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    set slack -
    if {[llength $pin]} {
        set value [get_property $pin $property]
        if {$value ne "" && abs($value) < 1e9} {
            set slack [format %.3f $value]
        }
    }
    puts [format "SLACK %-4s %-14s %-5s %-44s %s" $::env(ECO_LABEL) $::env(SIGNOFF_CORNER) $check $name $slack]
}
