# ==============================================================================
# place.tcl : repair and detailed placement of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# The pass-through regions have served once global placement has put the
# stages by their pins. They go now, because buffers that the repairs add on
# the crossing join the region of their driver and would be pulled back.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups of spare gates and scan flops on a grid over the centre column, for a
# metal-only change after tape-out. Each group takes free sites near its grid
# point, found by query of the rows and the fixed cells and blockages, and is
# fixed there. The inputs are tied low by tie cells of the group, the outputs
# stay open, and the flops' clock pins join core_clk, so the tree reaches them.
# They come after scan stitching and synthesis, so neither sees them. The tie
# cells are left to legalization, which keeps their npc padding, because it
# does not pad its neighbours against fixed cells.
set dbu  [$block getDefUnits]
set site [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

set west_edge [$core xMin]
set east_edge [$core xMax]
set centre    [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $centre} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } elseif {[$box xMin] > $centre} {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set inset [expr {round($spare_inset * $dbu)}]
set west_edge [expr {$west_edge + $inset}]
set east_edge [expr {$east_edge - $inset}]
set south_edge [expr {[$core yMin] + $inset}]
set north_edge [expr {[$core yMax] - $inset}]

# Macros that stand over the centre column bound the field from the side of
# the edge that they are nearer.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $centre || [$box xMax] <= $centre} continue
    if {[$box yMin] > $middle} {
        set north_edge [expr {min($north_edge, [$box yMin] - $inset)}]
    } else {
        set south_edge [expr {max($south_edge, [$box yMax] + $inset)}]
    }
}

# Occupied spans by row: fixed cells, macros and hard blockages
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
            dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
            dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend rows [list [$row_box yMin] [$row_box xMin] [$row_box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

# First free site at or after x in a row, with one free site on either side
proc free_site {taken y x width row_x0 row_x1 site} {
    set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
    while {$x + $width + $site <= $row_x1} {
        set clash ""
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span t0 t1
                if {$x - $site < $t1 && $x + $width + $site > $t0} {
                    set clash $t1
                    break
                }
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {$row_x0 + (($clash + $site - $row_x0 + $site - 1) / $site) * $site}]
    }
    return ""
}

# Grid lines of a field, evenly spaced, or at the middles of equal shares of
# the logic area that global placement put into it
proc grid_lines {count low high {weights {}}} {
    set lines {}
    if {![llength $weights]} {
        for {set index 0} {$index < $count} {incr index} {
            lappend lines [expr {$low + ($high - $low) * (2 * $index + 1) / (2 * $count)}]
        }
        return $lines
    }
    set total 0.0
    foreach entry $weights {
        set total [expr {$total + [lindex $entry 1]}]
    }
    set sum 0.0
    set index 0
    foreach entry [lsort -integer -index 0 $weights] {
        lassign $entry position area
        set sum [expr {$sum + $area}]
        while {$index < $count && $sum >= $total * (2 * $index + 1) / (2.0 * $count)} {
            lappend lines $position
            incr index
        }
    }
    return $lines
}

set x_weights {}
set y_weights {}
if {$spare_by_density} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $west_edge || $x > $east_edge || $y < $south_edge || $y > $north_edge} continue
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        lappend x_weights [list $x $area]
        lappend y_weights [list $y $area]
    }
}

# Grid points by group
lassign $spare_grid columns grid_rows
set column_lines [grid_lines $columns $west_edge $east_edge $x_weights]
set row_lines    [grid_lines $grid_rows $south_edge $north_edge $y_weights]
set points [dict create]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [format %02d [expr {$row_index * $columns + $column}]]
        set gx [expr {round([lindex $column_lines $column])}]
        set gy [expr {round([lindex $row_lines $row_index])}]
        dict set points $group [list $gx $gy]
    }
}
puts [format "spare grid: columns at x %s, rows at y %s um" \
    [join [lmap value $column_lines {format %.0f [expr {$value / double($dbu)}]}] /] \
    [join [lmap value $row_lines {format %.0f [expr {$value / double($dbu)}]}] /]]

# The grid point nearest each late-change target moves to the centre of the
# target's registers, as global placement left them, because a spare's x1 and
# x2 drivers reach only a short wire in time.
foreach {target pattern clock} $spare_targets {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        error "place: no instance matches the spare target $target ($pattern)"
    }
    set tx [expr {$sum_x / $count}]
    set ty [expr {$sum_y / $count}]
    set nearest ""
    dict for {group point} $points {
        lassign $point gx gy
        set distance [expr {abs($gx - $tx) + abs($gy - $ty)}]
        if {[info exists moved($group)]} continue
        if {$nearest eq "" || $distance < $best} {
            set nearest $group
            set best $distance
        }
    }
    set moved($nearest) $target
    set group_clock($nearest) $clock
    dict set points $nearest [list $tx $ty]
    puts [format "spare group %s: at the %s, %.1f %.1f um" $nearest $target [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}]]
}

set db [ord::get_db]
set default_clock core_clk
set spare_count 0
set tie_count 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [format %02d [expr {$row_index * $columns + $column}]]
        lassign [dict get $points $group] gx gy

        # Rows from the grid point northwards, cells left to right from it
        set start 0
        while {$start < [llength $rows] - 1 && [lindex $rows $start 0] < $gy} {
            incr start
        }
        set cells {}
        foreach {master_name count} $spare_cells {
            for {set index 0} {$index < $count} {incr index} {
                lappend cells $master_name
            }
        }
        set ties {}
        for {set index 0} {$index < $spare_ties} {incr index} {
            lappend ties $spare_tie_cell
        }
        set members {}
        set row_pointer $start
        set x $gx
        foreach master_name [concat $ties $cells] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "place: no spare master $master_name"
            }
            set width [$master getWidth]
            set placed 0
            while {!$placed && $row_pointer < [llength $rows]} {
                lassign [lindex $rows $row_pointer] row_y row_x0 row_x1 orient
                if {$gx < $row_x0 || $gx >= $row_x1} {
                    incr row_pointer
                    set x $gx
                    continue
                }
                set fx [free_site $taken $row_y $x $width $row_x0 $row_x1 $site]
                if {$fx ne "" && $fx + $width <= $gx + round($spare_span * $dbu)} {
                    set kind [regsub {^sky130_fd_sc_hd__} $master_name ""]
                    set name [format "spare_%s_%s_%d" $group $kind [llength $members]]
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrient $orient
                    $inst setLocation $fx $row_y
                    $inst setPlacementStatus [expr {$master_name eq $spare_tie_cell ? "PLACED" : "FIRM"}]
                    dict lappend taken $row_y [list $fx [expr {$fx + $width}]]
                    lappend members $inst
                    set x [expr {$fx + $width + $site}]
                    set placed 1
                } else {
                    incr row_pointer
                    set x $gx
                }
            }
            if {!$placed} {
                error "place: no free site for spare group $group"
            }
        }

        # Tie every input low, a tie cell to each share of the inputs
        set tie_nets {}
        foreach tie [lrange $members 0 [expr {$spare_ties - 1}]] {
            set net [odb::dbNet_create $block "[$tie getName]_low"]
            [$tie findITerm LO] connect $net
            lappend tie_nets $net
            incr tie_count
        }
        set input_index 0
        foreach inst [lrange $members $spare_ties end] {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    set clock [expr {[info exists group_clock($group)] ? $group_clock($group) : $default_clock}]
                    $iterm connect [[$block findBTerm $clock] getNet]
                    continue
                }
                $iterm connect [lindex $tie_nets [expr {$input_index % $spare_ties}]]
                incr input_index
            }
            incr spare_count
        }
    }
}
global_connect
set spare_insts [get_cells spare_*]
set_dont_touch $spare_insts
set_dont_touch [get_nets spare_*_low]
puts "spare cells: $spare_count in [expr {$columns * $grid_rows}] groups, with $tie_count tie cells"

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Port buffers first, then slew, load and fan-out. scan_en, free in the flow's
# constraints, gets its buffer tree here.
buffer_ports
set repair_design_args {}
run_hook repair_design
repair_electrical {*}$repair_design_args

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. Both corners are
# loaded, so each repair sees the worse of the two.
set repair_timing_args {}
run_hook repair_timing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_timing_args
repair_hold place $hold_margin {*}$repair_timing_args
buffer_bare_inputs

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage place
report_units place
