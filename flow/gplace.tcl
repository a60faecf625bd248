# ==============================================================================
# gplace.tcl : first global placement of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook gplace

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
save_stage gplace
report_stage gplace
