# ==============================================================================
# views.tcl : hand-off views of orw_engine, one corner or mode a session
# ==============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too.
set corner      $::env(VIEW_CORNER)
set corner_name $::env(VIEW_CORNER_NAME)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $::env(VIEW_DB)
foreach lib [concat $::env(VIEW_LIB) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_layout_setup
set clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# Written from the committed constraints as the timer reads them on the final
# tree, with port budgets against its mean arrival.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set ::env(SIGNOFF_MODE) $mode
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rc_rules_dir/$rc_rules($corner)
    write_sdc $handoff_dir/${design_top}_$mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Constraints for the model
# ------------------------------------------------------------------------------

# The driving cell of the ports would be counted into every arc of the model,
# so the model is made from copies of the constraints without it.
set model_sdc_dir $handoff_dir/model_sdc/$corner_name
file mkdir $model_sdc_dir
foreach sdc [glob constraints/*.sdc] {
    set in [open $sdc]
    set text [read $in]
    close $in
    set out [open $model_sdc_dir/[file tail $sdc] w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $out $line
        }
    }
    close $out
}

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE)   $corner
read_sdc $model_sdc_dir/[file tail $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules_dir/$rc_rules($corner)
write_spef $handoff_dir/$design_top.$corner_name.spef
read_spef $handoff_dir/$design_top.$corner_name.spef

write_timing_model -library_name ${design_top}_$corner_name $handoff_dir/$design_top.$corner_name.lib
report_checks -path_delay min_max -digits 3 > $report_dir/views_$corner_name.rpt

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
}
