# ==============================================================================
# antenna.tcl : repeaters at the pins that the antenna check fails
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "eco"}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding
set block [ord::get_db_block]
set eco_dir $out_dir/eco

set in [open $::env(ANTENNA_PINS)]
set pins [split [string trim [read $in]] \n]
close $in

# A load pin that the sign-off's extractor leaves apart from its driver gets
# a repeater as well, and its net is routed anew. The router's own check
# passes such a net.
set in [open $::env(OPEN_PINS)]
lappend pins {*}[split [string trim [read $in]] \n]
close $in

# A diode cannot lift the side-area limit of met3 far enough for a wire of a
# few hundred microns, so each failing pin gets a repeater beside it, and
# the long wire ends at the repeater's input instead.
if {[llength $pins]} {
    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    set rerouted {}
    foreach entry $pins {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "antenna: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
        lappend rerouted [$net getName]
        set buffer [insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]/$pin_name]] \
            -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net]
        puts "antenna: repeater at $inst_name/$pin_name on [$net getName]"
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/antenna_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "antenna: $violations routing violations, see $report_dir/antenna_drc.rpt"
    }
    filler_placement $fill_cells
    global_connect

    # Diodes that global route's repair put beside clock cells sit inside
    # their padding, which only guides legalization, so overlaps and rows
    # are checked without it.
    set_cell_padding 0 0
    check_placement -verbose
}
puts "antenna: [llength $pins] repeaters added"

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

save_stage antenna
write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $eco_dir/$design_top.v
extract_corners $eco_dir/spef_after
report_stage antenna
