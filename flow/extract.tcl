# ==============================================================================
# extract.tcl : parasitics of the routed design for the hand-off views
# ==============================================================================

# The sign-off's extraction: the routed DEF read with the cell and macro LEFs,
# the kit's extraction rules of the corner, and the kit's resistance of each
# cut. The router's own extractor gave 5.6% more capacitance at ss from the
# same rules, so the views are written from this one.
source [file dirname [info script]]/settings.tcl

set corner $::env(VIEW_CORNER)
set spef   $::env(VIEW_SPEF)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# Ohms per cut, from the contact resistances of the kit's Magic technology
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules_dir/$rc_rules($corner)
write_spef $spef
