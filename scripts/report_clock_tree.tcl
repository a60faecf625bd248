# ==============================================================================
# report_clock_tree.tcl : clock insertion delay and skew
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name report_clock_tree
source [file join [file dirname [file normalize [info script]]] clock_session.tcl]

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

# The rise edge of each clock, at the clock pins of registers and macros. A
# report that cannot be read ends the run with an error.
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]

    set section [lindex [split [string map {"\n\n" "\x01"} $text] "\x01"] 0]
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $section -> least most]} {
        error "report_clock_tree: no latency line for $clock at $label"
    }
    if {![regexp {\n\s*([0-9.]+) skew} $section -> skew]} {
        error "report_clock_tree: no skew line for $clock at $label"
    }
    regexp {network latency (\S+)\n\s+[0-9.]+ network latency (\S+)} $section -> first last
    puts [format "CLOCK  %-8s %-6s %-14s latency %5.2f to %5.2f ns  skew %5.2f ns  (%s, %s)" \
              $clock $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $least $most $skew $first $last]
}
