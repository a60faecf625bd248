# ==============================================================================
# report_clock_tree.tcl : clock insertion delay, skew and SRAM clock offsets
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name report_clock_tree
source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

set corner_label "$::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"

# ------------------------------------------------------------------------------
# Insertion delay over all sinks
# ------------------------------------------------------------------------------

# The timer's own figure pairs the earliest early arrival with the latest late
# one over registers and macros, so it holds the derate spread of one path as
# well as the spread between pins. A report that cannot be read ends the run
# with an error.
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]

    set section [lindex [split [string map {"\n\n" "\x01"} $text] "\x01"] 0]
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $section -> least most]} {
        error "report_clock_tree: no latency line for $clock at $corner_label"
    }
    if {![regexp {\n\s*([0-9.]+) skew} $section -> skew]} {
        error "report_clock_tree: no skew line for $clock at $corner_label"
    }
    regexp {network latency (\S+)\n\s+[0-9.]+ network latency (\S+)} $section -> first last
    puts [format "CLOCK  %-8s %-6s %-14s latency %5.2f to %5.2f ns  skew %5.2f ns  (%s, %s)" \
              $clock $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $least $most $skew $first $last]
}

# ------------------------------------------------------------------------------
# Arrivals by pin
# ------------------------------------------------------------------------------

# Rising arrival of each clock pin, early and late. Registers and SRAMs are
# kept apart, and a pin is judged by the midpoint of its two arrivals, so that
# the derate between early and late is not counted as skew. Spare flops launch
# and capture nothing, so they stay out of the register figures.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "report_clock_tree: no rising arrival at [get_full_name $pin] at $corner_label"
    }
    if {[string match spare_* [get_full_name [$pin instance]]]} {
        set kind spare
    } elseif {[get_property [$pin instance] is_memory]} {
        set kind sram
    } else {
        set kind register
    }
    dict lappend sinks $clock [list $kind [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}

foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    if {![dict exists $sinks $clock]} {
        error "report_clock_tree: no clock pin of $clock at $corner_label"
    }
    set registers {}
    set srams {}
    foreach sink [dict get $sinks $clock] {
        switch [lindex $sink 0] {
            sram     { lappend srams $sink }
            register { lappend registers $sink }
        }
    }
    if {![llength $registers]} {
        error "report_clock_tree: no register on $clock at $corner_label"
    }

    # Register-to-register skew on midpoints, and the widest early-to-late gap
    set by_mid [lsort -real -index 4 $registers]
    lassign [lindex $by_mid 0] - first_pin - - first_mid
    lassign [lindex $by_mid end] - last_pin - - last_mid
    set sum 0.0
    set derate_gap 0.0
    foreach sink $registers {
        lassign $sink - - early late mid
        set sum [expr {$sum + $mid}]
        set derate_gap [expr {max($derate_gap, $late - $early)}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts [format "REGS   %-8s %-6s %-14s %5d registers  arrival %5.2f to %5.2f ns  mean %5.2f  skew %5.2f ns  early-late up to %4.2f ns  (%s, %s)" \
              $clock $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) [llength $registers] $first_mid $last_mid $mean \
              [expr {$last_mid - $first_mid}] $derate_gap $first_pin $last_pin]

    # Each SRAM clock pin against the register mean
    foreach sink [lsort -index 1 $srams] {
        lassign $sink - name early late mid
        puts [format "SRAM   %-8s %-6s %-14s %-44s arrival %5.2f (early %5.2f, late %5.2f)  offset %+5.2f ns" \
                  $clock $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $name $mid $early $late [expr {$mid - $mean}]]
    }
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each gate's output arrival against the register mean of its clock, and the
# setup slack of its enable, which the latch checks at the gate's own clock.
set gates [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]
if {![llength $gates]} {
    error "report_clock_tree: no clock gate at $corner_label"
}
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    set name [get_full_name $gate]
    set output [get_pins $name/GCLK]
    set clocks [get_property $output clocks]
    if {[llength $clocks] != 1} {
        error "report_clock_tree: gate $name carries [llength $clocks] clocks at $corner_label"
    }
    set early [get_property $output arrival_min_rise]
    set late  [get_property $output arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "report_clock_tree: no arrival at $name at $corner_label"
    }

    # In shift mode the test enable holds every gate open, so no enable path
    # need be timed there.
    set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        set slack [format %+7.3f [get_property [lindex $paths 0] slack]]
    } elseif {$::env(SIGNOFF_MODE) eq "shift"} {
        set slack "  open"
    } else {
        error "report_clock_tree: enable of $name not timed at $corner_label"
    }
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    puts [format "GATE   %-8s %-6s %-14s %-52s fanout %3d  arrival %5.2f  enable setup %s ns" \
              [get_name [lindex $clocks 0]] $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $name $fanout \
              [expr {($early + $late) / 2.0}] $slack]
}
