# ==============================================================================
# eco1_route.tcl : routing of the changed nets alone, in a scratch copy
# ==============================================================================

source [file dirname [info script]]/common.tcl

set eco_dir $out_dir/eco1

read_physical_libraries
read_def $eco_dir/edited.def
set block [ord::get_db_block]

set file [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The router reroutes neighbours of a net it routes, whatever their wire
# type. Every net but the changed ones is therefore made special here, with
# its wires copied shape for shape into special wiring, so that the router
# takes them as fixed. Only the changed nets' wires leave this session.
set held 0
set shapes 0
set held_wires {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
}
puts "eco1 route: $held nets held with $shapes shapes, [llength $changed] nets to route"

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "eco1 route: changed net $name is missing, special or still wired"
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/eco1_antennas.rpt]
puts "eco1 route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "eco1 route: $violations routing and $antennas antenna violations, see $report_dir"
}

# Only the changed nets' wires are read from this file, so the held wiring,
# some of whose shapes DEF cannot write as special wires, is dropped first.
foreach special $held_wires {
    odb::dbSWire_destroy $special
}
write_def $eco_dir/routed_changed.def
