# ==============================================================================
# orw_engine_func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# 12.5 ns for the 80 MHz grade, 11.111 ns for the 90 MHz grade
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 12.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 40.0 [get_ports reg_clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Functional mode: clock gates follow their enables and resets pass through
# their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en low here. The flow runs without SIGNOFF_MODE and
# leaves scan_en free, so that the shift paths get hold repair and scan_en gets
# a buffer tree timed at the core clock.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [file normalize [info script]]] orw_engine_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg_outside  -max 16.0 $reg_inputs
set_input_delay  {*}$reg_outside  -min  0.0 $reg_inputs
set_output_delay {*}$reg_outside  -max 16.0 $reg_outputs
set_output_delay {*}$reg_outside  -min  0.0 $reg_outputs

# Fill stream
set fill_inputs  [get_ports {fill_valid fill_data*}]
set fill_outputs [get_ports fill_ready]
set_input_delay  {*}$core_outside -max  5.6 $fill_inputs
set_input_delay  {*}$core_outside -min  0.0 $fill_inputs
set_output_delay {*}$core_outside -max  5.6 $fill_outputs
set_output_delay {*}$core_outside -min  0.0 $fill_outputs

# Tile request
set treq_inputs  [get_ports treq_ready]
set treq_outputs [get_ports {treq_valid treq_data*}]
set_input_delay  {*}$core_outside -max  5.0 $treq_inputs
set_input_delay  {*}$core_outside -min  0.0 $treq_inputs
set_output_delay {*}$core_outside -max  5.0 $treq_outputs
set_output_delay {*}$core_outside -min  0.0 $treq_outputs

# Output stream
set pix_inputs  [get_ports pix_ready]
set pix_outputs [get_ports {pix_valid pix_data*}]
set_input_delay  {*}$core_outside -max  4.4 $pix_inputs
set_input_delay  {*}$core_outside -min  0.0 $pix_inputs
set_output_delay {*}$core_outside -max  4.4 $pix_outputs
set_output_delay {*}$core_outside -min  0.0 $pix_outputs

# Pass-through bus
set trk_inputs  [get_ports {trk_in_valid trk_in_data*}]
set trk_outputs [get_ports {trk_out_valid trk_out_data*}]
set_input_delay  {*}$core_outside -max  6.8 $trk_inputs
set_input_delay  {*}$core_outside -min  0.0 $trk_inputs
set_output_delay {*}$core_outside -max  6.8 $trk_outputs
set_output_delay {*}$core_outside -min  0.0 $trk_outputs

# Scan ports, 40% of the chain's clock: chains 0 to 6 on core_clk, chain 7 on
# reg_clk
set scan_core_budget [expr {0.4 * $core_period}]
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_reg_inputs   [get_ports scan_in[7]]
set scan_reg_outputs  [get_ports scan_out[7]]
set_input_delay  {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay  {*}$core_outside -min  0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min  0.0 $scan_core_outputs
set_input_delay  {*}$reg_outside  -max 16.0 $scan_reg_inputs
set_input_delay  {*}$reg_outside  -min  0.0 $scan_reg_inputs
set_output_delay {*}$reg_outside  -max 16.0 $scan_reg_outputs
set_output_delay {*}$reg_outside  -min  0.0 $scan_reg_outputs

# scan_en counts only where the flow leaves it free, to build and repair its
# tree. It is timed against core_clk.
set_input_delay  {*}$core_outside -max $scan_core_budget [get_ports scan_en]
set_input_delay  {*}$core_outside -min  0.0 [get_ports scan_en]

# scan_en to chain 7 in the flow: the functional reg_clk has no fixed edge
# relation to core_clk, so its reg_clk pins get the core_clk bound of
# the other pins and keep their hold check. It toggles only in shift, where
# both clocks run at 40 ns.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay $core_period -from [get_ports scan_en] -to [all_registers -clock reg_clk]
}
