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

# ------------------------------------------------------------------------------
# Trunks off the rule
# ------------------------------------------------------------------------------

# Where trunks of neighbouring tree cells, or a cell's own input and output
# trunks, meet near the supply straps' via stacks, the router tapers a few
# pieces to the default width or reaches a pin by a met2 jog. Those counted
# here are the route's own; trunk repair then moves the cells next to them.
set dbu   [[ord::get_db_block] getDefUnits]
set stray [stray_trunk_wires]
set file  [open $report_dir/droute_trunks.rpt w]
puts $file "after detailed route: [dict size $stray] trunk nets, [stray_pieces $stray] pieces off the rule"
dict for {name boxes} $stray {
    foreach box $boxes {
        puts $file [format "  %s (%.2f %.2f)-(%.2f %.2f)" $name {*}[lmap value $box {expr {$value / double($dbu)}}]]
    }
}
if {[dict size $stray]} {
    set stray [repair_trunks $trunk_repair_rounds]
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas]
    foreach entry $trunk_repair_log {
        puts $file "  repair [join $entry { }]"
    }
}
puts $file "after trunk repair: [dict size $stray] trunk nets, [stray_pieces $stray] pieces off the rule"
close $file
puts "droute: [dict size $stray] trunk nets off the rule after trunk repair"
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
