# ==============================================================================
# report_scan_enable.tcl : scan enable fanout slack and slew
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name report_scan_enable
source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

set port [get_ports scan_en]
if {![llength $port]} {
    error "report_scan_enable: no port scan_en"
}

# ------------------------------------------------------------------------------
# Fanout tree
# ------------------------------------------------------------------------------

# Buffers and inverters carry scan_en on; every other load is an end.
set queue [list [get_nets scan_en]]
set tree_nets {}
set ends {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [get_property $inst ref_name]]} {
            lappend queue [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
            lappend ends $pin
        }
    }
}
# Every scan flop but the spares, whose scan enable is tied, must be reached.
set enables 0
foreach pin [get_pins -hierarchical */SCE] {
    set inst [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $inst]]} continue
    if {[string match *sdlclkp* [get_property $inst ref_name]]} continue
    incr enables
}
set reached [llength [lsearch -all -glob [lmap pin $ends {get_full_name $pin}] */SCE]]
if {!$enables || $reached != $enables} {
    error "report_scan_enable: scan_en reaches $reached of $enables scan enable pins at $label"
}

# Worst transition over the tree's pins, rising and falling
set worst_slew 0.0
set worst_pin ""
foreach net $tree_nets {
    foreach pin [get_pins -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew]} {
                error "report_scan_enable: no $property at [get_full_name $pin] at $label"
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Worst path of each kind over the path groups. A search frees the paths of
# the one before, so each is read at once.
proc worst_path {port delay} {
    set worst ""
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "report_scan_enable: scan_en is not timed for $delay at $::label"
    }
    return $worst
}
lassign [worst_path $port max] setup_slack setup_end
lassign [worst_path $port min] hold_slack hold_end

puts [format "SCAN_EN  %-6s %-14s %5d flops over %3d nets  setup %+6.3f ns at %s  hold %+6.3f ns at %s  slew %5.3f ns at %s" \
          $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) [llength $ends] [llength $tree_nets] \
          $setup_slack $setup_end $hold_slack $hold_end \
          $worst_slew $worst_pin]
report_checks -from $port -path_delay max -fields {slew cap fanout} -digits 3

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Every clock gate must open in test mode, so its test enable must come from
# the test port through buffers and an even number of inverters. An
# inverting buffer (bufinv) counts as an inverter.
set test_port [expr {[info exists ::env(TEST_ENABLE_PORT)] ? $::env(TEST_ENABLE_PORT) : "test_mode"}]
set gates [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"]
if {![llength $gates]} {
    error "report_scan_enable: no clock gate at $label"
}
set off_port {}
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/SCE]
    set inverted 0
    for {set hops 0} {$hops < 32} {incr hops} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} break
        set inst [get_cells -of_objects $driver]
        if {![regexp {^sky130_fd_sc_hd__(bufinv|buf|clkbuf|dlymetal|inv|clkinv)} [get_property $inst ref_name] -> kind]} break
        set inverted [expr {$inverted ^ [string match *inv $kind]}]
        set pin [get_pins [get_full_name $inst]/A]
    }
    if {$inverted || [get_full_name [get_nets -of_objects $pin]] ne $test_port} {
        lappend off_port [get_full_name $gate]
    }
}
puts [format "TEST_EN  %-6s %-14s %3d clock gates, %3d with the test enable on %s" \
          $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) [llength $gates] \
          [expr {[llength $gates] - [llength $off_port]}] $test_port]
if {[llength $off_port]} {
    error "report_scan_enable: [llength $off_port] clock gates not opened by $test_port, first [lindex $off_port 0]"
}
