# ==============================================================================
# check_clock_slew.tcl : clock tree slew at one mode and corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set slew_limit 0.5
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
    set slew_limit $::env(CLOCK_SLEW_LIMIT)
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name check_clock_slew
source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# ------------------------------------------------------------------------------
# Clock network pins
# ------------------------------------------------------------------------------

# Every pin that a clock reaches: the ports, buffer and inverter pins, gate and
# mux pins, and the clock pins of registers and macros.
set port_pins {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
    lappend port_pins [$ports next]
}
$ports finish

set clock_pins {}
foreach pin [concat $port_pins [get_pins -hierarchical -quiet *]] {
    if {[sta::is_clock $pin]} {
        lappend clock_pins $pin
    }
}
if {![llength $clock_pins]} {
    error "check_clock_slew: $label has no clock network pins"
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

set over {}
set worst_slew 0.0
set worst_pin ""
set register_pins 0
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    set name [get_full_name $pin]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
    if {$slew > $slew_limit} {
        lappend over [list $slew $name]
    }
}
foreach pin [all_registers -clock_pins] {
    if {[sta::is_clock $pin]} {
        incr register_pins
    }
}

foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts [format "  over  %.3f ns  %s" {*}$entry]
}
set text [format "%d clock pins (%d register and macro clock pins), worst %.3f ns at %s, %d over %.2f ns" \
    [llength $clock_pins] $register_pins $worst_slew $worst_pin [llength $over] $slew_limit]
if {[llength $over]} {
    puts "FAIL  clock_slew/$label  $text"
    exit 1
}
puts "PASS  clock_slew/$label  $text"
exit 0
