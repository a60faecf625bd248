# ==============================================================================
# eco1_join.tcl : database of release 1.1 from the spliced DEF
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
set eco_dir $out_dir/eco1

read_physical_libraries
read_def $eco_dir/$design_top.def
read_libraries
read_constraints
read_layout_setup
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The same cells in the same places as in 1.0, none overlapping, and the
# changed nets free of antenna faults
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/eco1_antennas.rpt]
if {$antennas} {
    error "eco1 join: $antennas antenna violations, see $report_dir/eco1_antennas.rpt"
}

# ------------------------------------------------------------------------------
# Database, netlist and timing
# ------------------------------------------------------------------------------

write_db $out_dir/eco1.odb
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] $eco_dir/${design_top}_power.v

extract_corners $eco_dir/spef
report_stage eco1
