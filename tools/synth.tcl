# ==============================================================================
# synth.tcl : synthesis of orw_engine with gatesyn
# ==============================================================================

set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set netlist   $out_dir/$top.v

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner goes first because the first library sets the time unit.
# The SRAM views are the run-time copies without the 0.04 ns pin limit.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers must pair by name with the RTL for the sign-off register check,
# so none is dropped or joined for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A derivative is the same RTL under its own defines. Without any, the
# command is that of the released build.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat $netlist

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
