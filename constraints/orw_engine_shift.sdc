# ==============================================================================
# orw_engine_shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk  -period 40.0 [get_ports reg_clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift mode: clock gates open through their test enable, reset synchronizers
# are bypassed and the SRAM chip selects are held inactive. scan_en stays free,
# so that its fanout to every scan flop is timed here with the shift paths
# and the capture cycle.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] orw_engine_common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every port is budgeted at 40% of the 40 ns test period against the clock of
# the logic behind it. Chain 7 and the register port are on reg_clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# reg_clk side
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay  {*}$reg_outside  -max 16.0 $reg_inputs
set_input_delay  {*}$reg_outside  -min  0.0 $reg_inputs
set_output_delay {*}$reg_outside  -max 16.0 $reg_outputs
set_output_delay {*}$reg_outside  -min  0.0 $reg_outputs

# core_clk side
set core_inputs [get_ports {fill_valid fill_data* treq_ready pix_ready trk_in_valid trk_in_data*
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fill_ready treq_valid treq_data* pix_valid pix_data* trk_out_valid trk_out_data*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

# Scan enable, budgeted once against core_clk. Its chain 7 pins are timed from
# that launch into reg_clk, since the tester runs both clocks at 40 ns here.
set_input_delay  {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay  {*}$core_outside -min  0.0 [get_ports scan_en]
