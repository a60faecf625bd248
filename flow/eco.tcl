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
# Trunk wires off the rule
# ------------------------------------------------------------------------------

# Trunk repair at detailed route moves the tree cells next to trunk wire off
# the rule, and the timing repair above routes anew only the nets that it
# touched. Any trunk net still off the rule is listed here, and the trunk
# check reports it.
apply_trunk_rule
set stray [stray_trunk_wires]
puts "eco: [dict size $stray] trunk nets with wire off the rule: [dict keys $stray]"
set out [open $eco_dir/trunk_nets.txt w]
dict for {name boxes} $stray {
    foreach box $boxes {
        puts $out [list $name {*}$box]
    }
}
close $out

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

save_stage eco
write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/$design_top.v

if {$repaired} {
    extract_corners $eco_dir/spef_after
}
lassign [violations] setup hold slews caps
puts "after the ECO: setup $setup ns, hold $hold ns, $slews slew and $caps capacitance violations"
report_stage eco
