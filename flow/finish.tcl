# ==============================================================================
# finish.tcl : fill cells and final database of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage droute

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because decap cells put in after routing can break spacing
# to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------

save_stage finish
set final_dir $out_dir/final
file mkdir $final_dir
write_db  $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] $final_dir/${design_top}_power.v

report_summary finish 0
