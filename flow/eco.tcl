# ==============================================================================
# eco.tcl : timing ECO on the routed orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage finish

set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding
set block [ord::get_db_block]

set eco_dir $out_dir/eco
file mkdir $eco_dir

# Violations at the slow corner for setup and the fast one for hold, on
# extracted parasitics
proc violations {} {
    list [format %.3f [worst_slack -max -scene slow]] [format %.3f [worst_slack -min -scene fast]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# Each net as its pins and the places and masters of their cells, to find the
# nets that the repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Trunk nets with wire off the clock layers or under the rule width, away
# from their own pins, each with the boxes of its bad pieces
proc stray_trunk_wires {} {
    set block [ord::get_db_block]
    set reach [expr {round($::trunk_pin_reach * [$block getDefUnits])}]
    lassign [regexp -inline -all {\d} $::clock_layers] low high
    set layers {}
    for {set level $low} {$level <= $high} {incr level} {
        lappend layers met$level
    }
    set stray {}
    foreach name $::trunk_net_names {
        set net  [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
        set rule  [$net getNonDefaultRule]
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        set boxes {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set path_rule [odb::dbWirePath_rule_get $path]
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} continue
                set layer [odb::dbWirePathShape_layer_get $piece]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                lassign $box x0 y0 x1 y1
                set near 0
                foreach pin $pins {
                    lassign $pin px0 py0 px1 py1
                    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                        set near 1
                        break
                    }
                }
                if {$near} continue
                set width [$layer getWidth]
                if {$path_rule ne "NULL" && [$path_rule getLayerRule $layer] ne "NULL"} {
                    set width [[$path_rule getLayerRule $layer] getWidth]
                }
                if {[$layer getName] ni $layers || ($rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"
                        && $width < [[$rule getLayerRule $layer] getWidth])} {
                    lappend boxes $box
                }
            }
        }
        if {[llength $boxes]} {
            dict set stray $name $boxes
        }
    }
    return $stray
}

extract_corners $eco_dir/spef_before
lassign [violations] setup hold slews caps
puts "before the ECO: setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
report_summary eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nothing to mend leaves the database as it is.
set repaired 0
if {$setup < 0 || $hold < 0 || $slews || $caps} {
    set repaired 1
    remove_fillers
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    set repair_design_args {}
    set repair_timing_args {}
    run_hook repair_design
    run_hook repair_timing

    global_route -start_incremental
    repair_electrical {*}$repair_design_args
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_timing_args
    repair_hold eco $hold_margin {*}$repair_timing_args
    buffer_bare_inputs

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    # Wires of every net whose pins changed or moved are routed anew.
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets touched"

    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
    }
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "eco: $violations routing violations left, see $report_dir/eco_drc.rpt"
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Trunk wire repair
# ------------------------------------------------------------------------------

# The router can taper a trunk to the default width where it jogs the wrong
# way on met3 or met4. Each such net is routed again under its own rule, with
# its tapered places closed by routing obstructions, which stay for the later
# rounds so that no round returns to an earlier place.
apply_trunk_rule
set stray [stray_trunk_wires]
puts "eco: [dict size $stray] trunk nets with wire off the rule"
set rerouted [dict size $stray]
set obstructions {}
set margin [expr {round($trunk_block_margin * [$block getDefUnits])}]
set round 0
while {[dict size $stray] && $round < $trunk_reroute_rounds} {
    incr round
    dict for {name boxes} $stray {
        set net [$block findNet $name]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach layer {met3 met4} {
                lappend obstructions [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
                    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report_dir/eco_trunk_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "eco: $violations routing violations after the trunk reroute, see $report_dir/eco_trunk_drc.rpt"
    }
    set stray [stray_trunk_wires]
    puts "eco: trunk reroute $round leaves [dict size $stray] nets off the rule: [dict keys $stray]"
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Nets still off the rule keep the double width under a second rule with the
# default spacing, which lets their jogs land. They miss the double spacing
# of the trunk rule, and the trunk check reports them.
set tightened [dict size $stray]
if {$tightened} {
    create_ndr -name ${trunk_rule}_tight -width $trunk_width -spacing $trunk_tight_spacing
    set tight_rule [$block findNonDefaultRule ${trunk_rule}_tight]
    foreach name [dict keys $stray] {
        set net [$block findNet $name]
        $net setNonDefaultRule $tight_rule
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report_dir/eco_trunk_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "eco: $violations routing violations after the trunk reroute, see $report_dir/eco_trunk_drc.rpt"
    }
    puts "eco: [dict size $stray] trunk nets on the second rule: [dict keys $stray]"
    puts "eco: trunk nets left off the rule width after the reroute: [dict keys [stray_trunk_wires]]"
}

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

save_stage eco
write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/$design_top.v

if {$repaired || $rerouted} {
    extract_corners $eco_dir/spef_after
}
lassign [violations] setup hold slews caps
puts "after the ECO: setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
report_stage eco
