# ==============================================================================
# droute.tcl : detailed route of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
apply_trunk_rule

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes on what the router left, then a second route for their pins
set antennas [check_antennas]
if {$antennas} {
    repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas]
}
check_antennas -report_file $report_dir/droute_antennas.rpt
puts "detailed route: $violations violations, $antennas antenna violations"

# ------------------------------------------------------------------------------
# Save before extraction
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
save_stage droute
set file [open $report_dir/droute_route.rpt w]
puts $file "violations $violations"
puts $file "antennas   $antennas"
close $file
if {$violations} {
    error "droute: $violations violations left, see $report_dir/droute_drc.rpt"
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

extract_corners $out_dir/spef/droute
report_stage droute
report_units droute
report_macro_clocks $report_dir/droute_macro_clocks.rpt
report_wire_length -summary -detailed_route > $report_dir/droute_wires.rpt
