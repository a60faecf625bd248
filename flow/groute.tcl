# ==============================================================================
# groute.tcl : global route, antenna and timing repair of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding
apply_trunk_rule

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------

# Set here and not before placement, because the placer reads them too and
# inflates the cells by them.
source [file dirname [info script]]/adjustments.tcl
set_routing_adjustments

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set congestion_file $report_dir/congestion.rpt
file delete $congestion_file
with_output_to_variable route_log {
    global_route -congestion_iterations $congestion_rounds -congestion_report_file $congestion_file \
        -allow_congestion -verbose
}
puts $route_log

# Gcells over the adjusted capacity are counted from the report. Those short of
# physical tracks stop the flow, with a DEF kept for the congestion picture. A
# router that cannot tell the two apart counts every marker as short.
set overflow [congestion_markers $congestion_file]
set short_edges $overflow
if {[file exists $congestion_file]} {
    file copy -force $congestion_file $report_dir/congestion_global.rpt
} else {
    close [open $report_dir/congestion_global.rpt w]
}
run_hook groute_overflow
puts "global route: $overflow gcells over the adjusted capacity, $short_edges gcell edges short of tracks"
if {$short_edges} {
    write_def $out_dir/groute_congested.def
    error "groute: $short_edges gcell edges short of tracks, see $congestion_file"
}

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

set repair_design_args {}
set repair_timing_args {}
run_hook repair_design
run_hook repair_timing

global_route -start_incremental
repair_electrical {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_timing_args
repair_hold groute $hold_margin {*}$repair_timing_args
buffer_bare_inputs
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/groute_antennas.rpt]
puts "antenna violations after repair: $antennas"

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

apply_trunk_rule
orient_trunk_cells
estimate_parasitics -global_routing
save_stage groute
report_stage groute
report_units groute
report_wire_length -summary -global_route > $report_dir/groute_wires.rpt
