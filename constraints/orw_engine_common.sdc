# ==============================================================================
# orw_engine_common.sdc : limits, derates and crossings for every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ------------------------------------------------------------------------------
# Transition limits
# ------------------------------------------------------------------------------

set_max_transition             1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# The SRAM address and mask pins carry 0.04 ns in the typical view, the edge of
# its tables, which no cell meets at the slow corner. They are held to 0.15 ns
# by the run-time copy of the view that scripts/make_macro_views.py writes,
# because set_max_transition takes no pins.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# Sign-off and the flow give the corner's role in SIGNOFF_ROLE. Without it the
# slow corner's derates apply.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}

# Slow corner cells carry 8% aging on top of 5% OCV. The SRAMs have a typical
# view only. Their late derate at the slow corner and early derate at the
# fast one scale it by the process and voltage factors of the older 32 x 256
# macro's views (1.24 at ss_100C_1v60, 0.83 at ff_n40C_1v95, specification
# 7.4) and then take the cells' OCV and aging. The other two stay at 10%
# about typical, the least that a typical view may carry.
#                       cell late  cell early  net late  net early  SRAM late  SRAM early
set grade(slow)    {    1.13       0.95        1.05      0.95       1.40       0.90 }
set grade(typical) {    1.05       0.95        1.05      0.95       1.10       0.90 }
set grade(fast)    {    1.05       0.95        1.05      0.95       1.10       0.79 }

# The 46% and compact layouts were placed and routed with the SRAM derates of
# release 3.1. Their stages up to the finished layout read that table again,
# so that they rebuild into the same routed database, and their ECO stage and
# sign-off take the derived one.
if {[info exists ::env(SRAM_DERATE_TABLE)] && $::env(SRAM_DERATE_TABLE) eq "release_3_1"} {
    set grade(slow)    [lreplace $grade(slow)    4 5 1.18 0.90]
    set grade(typical) [lreplace $grade(typical) 4 5 1.10 0.90]
    set grade(fast)    [lreplace $grade(fast)    4 5 1.10 0.90]
} elseif {[info exists ::env(SRAM_DERATE_TABLE)] && $::env(SRAM_DERATE_TABLE) ne "derived"} {
    error "orw_engine_common.sdc: unknown SRAM derate table '$::env(SRAM_DERATE_TABLE)'"
}
if {![info exists grade($corner_role)]} {
    error "orw_engine_common.sdc: no derates for corner role '$corner_role'"
}
lassign $grade($corner_role) cell_late cell_early net_late net_early sram_late sram_early

# Each build reads only its own banks' view, so a master may be missing
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
                  sky130_sram_2kbyte_1rw1r_32x512_8}

set_timing_derate -late  -cell_delay $cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late  -net_delay  $net_late
set_timing_derate -early -net_delay  $net_early
foreach master $sram_masters {
    set sram_cells [get_lib_cells -quiet */$master]
    if {[llength $sram_cells] == 0} continue
    set_timing_derate -late  -cell_delay $sram_late  $sram_cells
    set_timing_derate -early -cell_delay $sram_early $sram_cells
}

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Both clocks come from their own ports with no fixed phase, and every path
# between their registers ends in u_regs. The start request, its acknowledge
# and the status bits pass through orw_sync, and the holding set is loaded into
# the shadow set only once the synchronized request is taken. One core_clk
# period bounds each path, well inside the two core_clk cycles of the
# synchronizer. Hold is not checked because the edges are unrelated. The
# exceptions start at the registers, so no port launch falls under them.
set crossing_bound [get_property [get_clocks core_clk] period]
set reg_registers  [all_registers -clock reg_clk]
set core_registers [all_registers -clock core_clk]

# reg_clk to core_clk: start request and holding set, bounded by one core_clk period
set_max_delay $crossing_bound -ignore_clock_latency -from $reg_registers -to [get_clocks core_clk]
# reg_clk to core_clk: unrelated edges, so no hold check
set_false_path -hold -from $reg_registers -to [get_clocks core_clk]

# core_clk to reg_clk: acknowledge and status bits, bounded by one core_clk period
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk]
# core_clk to reg_clk: unrelated edges, so no hold check
set_false_path -hold -from $core_registers -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets assert asynchronously and are released through orw_reset_sync in
# their own domain, or drive the flops directly when test_mode bypasses it.
# Each input is bounded to one period of its own clock, with no hold check.
set core_reset_bound [get_property [get_clocks core_clk] period]
set reg_reset_bound  [get_property [get_clocks reg_clk] period]

# core_rst_n: asynchronous input, bounded by one core_clk period
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: asynchronous input, no hold check
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n: asynchronous input, bounded by one reg_clk period
set_max_delay $reg_reset_bound -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n: asynchronous input, no hold check
set_false_path -hold -from [get_ports reg_rst_n]
