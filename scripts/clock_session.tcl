# ==============================================================================
# clock_session.tcl : timer session of the routed design
# ==============================================================================

# The caller sets script_name, used in every error.
foreach name {CLOCK_NETLIST CLOCK_LIBS CLOCK_SPEF CLOCK_SDC DESIGN_TOP SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}
foreach file [concat $::env(CLOCK_NETLIST) $::env(CLOCK_LIBS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
        error "$script_name: cannot read $file"
    }
}
set label "$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)"

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(CLOCK_SPEF)

# The tree is built, so the SDC sets its port budgets against the registers,
# and every clock is propagated to give real slews and arrivals at the pins.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {![llength [all_clocks]]} {
    error "$script_name: $label defines no clock"
}
