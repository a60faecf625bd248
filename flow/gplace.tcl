# ==============================================================================
# gplace.tcl : first global placement of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook gplace

# Routability-driven, so that the dense logic of the north centre column is
# swelled apart before the wires need more tracks than global route has.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
    -density $place_density -random_seed $place_seed {*}$place_options

estimate_parasitics -placement
save_stage gplace
report_stage gplace
