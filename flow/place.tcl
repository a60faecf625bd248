# ==============================================================================
# place.tcl : repair and detailed placement of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# The pass-through regions have served once global placement has put the
# stages by their pins. They go now, because buffers that the repairs add on
# the crossing join the region of their driver and would be pulled back.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Port buffers first, then slew, load and fan-out. scan_en, free in the flow's
# constraints, gets its buffer tree here.
buffer_ports
set repair_design_args {}
run_hook repair_design
repair_electrical {*}$repair_design_args

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. Both corners are
# loaded, so each repair sees the worse of the two.
set repair_timing_args {}
run_hook repair_timing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_timing_args
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$repair_timing_args
buffer_bare_inputs

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
report_units place
