# ==============================================================================
# floorplan.tcl : outline, macro field and pins of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints
read_layout_setup

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value pitch {origin 0}} { expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch} }
proc snap_up {value pitch {origin 0}} { expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Starting utilization counts the synthesized cells and the macros over the
# core, so the outline follows the netlist of the first synthesis.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Bank index from g_bank[N], terrain index from u_hN
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        set macro(B$index) $inst
    } elseif {[regexp {u_h(\d)\.} $name -> index]} {
        set macro(H$index) $inst
    } else {
        error "floorplan: macro $name is neither a bank nor a terrain SRAM"
    }
}
if {[lsort [array names macro]] ne {B0 B1 B2 B3 B4 B5 B6 B7 H0 H1}} {
    error "floorplan: expected banks B0..B7 and terrain H0, H1"
}

# Top edges of a column's macros, from the north edge down, each with the
# channel above it. Each top edge is snapped down to the router's cell grid
# plus the offset.
proc column_tops {core_top members channels} {
    set tops {}
    set top $core_top
    foreach member $members channel $channels {
        set top [expr {$top - $channel}]
        set top [expr {[snap_down [expr {$top - $::top_edge_offset}] $::gcell_pitch] + $::top_edge_offset}]
        lappend tops $top
        set top [expr {$top - [um [[$::macro($member) getMaster] getHeight]]}]
    }
    return [list $tops $top]
}

set margin_x  [snap_up $core_margin $site_width]
set margin_y  [snap_up $core_margin $row_height]

# The outline was fixed at RTL freeze, from the first synthesis at the
# starting utilization, and the die area is a locked goal. Later netlists
# keep it, and their starting utilization follows.
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_top    [expr {$margin_y + $core_height}]
if {[lindex [column_tops $core_top [dict get $macro_columns west] $column_channels] 1] - $margin_y < $south_channel_min} {
    error "floorplan: the west column does not fit the fixed core height"
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core   [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_height / $core_width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macro field
# ------------------------------------------------------------------------------

# Port 0 (address, clock, select, write enable) lies on the LEF's west edge
# and port 1 on its east edge. Each column faces its port 0 to the centre, so
# the west column is mirrored and paired macros face each other. A macro may
# face its port 1 to the centre instead.
set columns [list west MY [dict get $macro_columns west] east R0 [dict get $macro_columns east]]

# The upper bank of a read pair is also turned upside down, so that the
# port-1 data rows on the top edges of both banks face the channel between
# them.
set upside_down {}
foreach {upper lower} $read_pairs {
    lappend upside_down $upper
}

foreach {side column_orient members} $columns {
    lassign [column_tops $core_y1 $members $column_channels] tops bottom
    foreach member $members top $tops {
        set orient $column_orient
        if {$member in $port1_inward} {
            set orient [dict get {MY R0 R0 MY} $orient]
        }
        if {$member in $upside_down} {
            set orient [dict get {MY R180 R0 MX} $orient]
        }
        set inst $macro($member)
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        set y [expr {$top - $height}]
        if {$side eq "west"} {
            set x [snap_up [expr {$core_x0 + $edge_channel}] $site_width $core_x0]
        } else {
            set x [snap_down [expr {$core_x1 - $edge_channel - $width}] $site_width $core_x0]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box($member) [list $x $y [expr {$x + $width}] $top]
    }
    if {$bottom - $core_y0 < $south_channel_min} {
        error "floorplan: the $side column does not fit the core"
    }
}

# A stack of macros in the centre column, anchored at the north or the south
# edge, each with the channel on the side of that edge and its own
# orientation. Top edges stay on the cell grid plus the offset.
if {[llength $centre_stack]} {
    set members $centre_stack
    if {$centre_anchor eq "south"} {
        set members [lreverse $centre_stack]
    }
    set edge [expr {$centre_anchor eq "south" ? $core_y0 : $core_y1}]
    foreach member $members channel $centre_channels {
        set inst $macro($member)
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {$centre_anchor eq "south"} {
            set top [expr {[snap_up [expr {$edge + $channel + $height - $top_edge_offset}] $gcell_pitch] + $top_edge_offset}]
            set edge $top
        } else {
            set top [expr {[snap_down [expr {$edge - $channel - $top_edge_offset}] $gcell_pitch] + $top_edge_offset}]
            set edge [expr {$top - $height}]
        }
        set x [snap_down [expr {($core_x0 + $core_x1 - $width) / 2}] $site_width $core_x0]
        set y [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $centre_orients $member] -exact
        $inst setPlacementStatus FIRM
        set box($member) [list $x $y [expr {$x + $width}] $top]
    }
}

# Widened channel of the pass-through bus in each column
lassign [dict get $passthrough_pairs west] upper lower
set passthrough_y0 [lindex $box($lower) 3]
set passthrough_y1 [lindex $box($upper) 1]
puts [format "pass-through channel: y %.2f to %.2f" $passthrough_y0 $passthrough_y1]

set centre_x0 [lindex $box(B0) 2]
set centre_x1 [lindex $box(B4) 0]

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# Soft blockages keep global placement out of the channels between stacked
# SRAMs, whose mouths otherwise fill with logic and overflow in routing. The
# pass-through channel stays open for the stages. A blockage spans the wider
# of its two macros, so the strip under a terrain SRAM beside the first bank
# carries only the wires of its pin row.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

set stacks [list [dict get $macro_columns west] [dict get $macro_columns east]]
if {[llength $centre_stack]} {
    lappend stacks $centre_stack
}
set open_channels [dict values $passthrough_pairs]
foreach {upper lower} $read_pairs {
    lappend open_channels [list $upper $lower]
}
foreach members $stacks {
    foreach upper [lrange $members 0 end-1] lower [lrange $members 1 end] {
        if {[list $upper $lower] in $open_channels} continue
        lassign $box($lower) x0 - x1 y0
        set y1 [lindex $box($upper) 1]
        soft_blockage [expr {min($x0, [lindex $box($upper) 0])}] $y0 [expr {max($x1, [lindex $box($upper) 2])}] $y1
    }
}

# The strips north and south of each column and its outer edge channel carry
# only wires. The edge channel stays open at the pass-through channel, where
# the first and second stages sit. North of a centre stack, only wires run.
foreach side {west east} {
    set members [dict get $macro_columns $side]
    lassign $box([lindex $members 0]) x0 - x1 y1
    soft_blockage $x0 $y1 $x1 $core_y1
    lassign $box([lindex $members end]) x0 y0 x1
    soft_blockage $x0 $core_y0 $x1 $y0
    if {$side eq "west"} {
        set edge [list $core_x0 $x0]
    } else {
        set edge [list $x1 $core_x1]
    }
    soft_blockage [lindex $edge 0] $core_y0 [lindex $edge 1] [expr {$passthrough_y0 - $passthrough_extension}]
    soft_blockage [lindex $edge 0] [expr {$passthrough_y1 + $passthrough_extension}] [lindex $edge 1] $core_y1
}
if {[llength $centre_stack] && $centre_anchor eq "north"} {
    lassign $box([lindex $centre_stack 0]) x0 - x1 y1
    soft_blockage $x0 $y1 $x1 $core_y1
}

# Past the reach of the pass-through stages, the pass-through channel may
# carry only wires: the bus and the port-0 rows of the banks on either side
if {$passthrough_wires_only} {
    foreach side {west east} {
        lassign [dict get $passthrough_pairs $side] upper lower
        lassign $box($lower) x0 - x1 y0
        set y1 [lindex $box($upper) 1]
        if {$side eq "west"} {
            set x0 [expr {$core_x0 + $passthrough_reach}]
        } else {
            set x1 [expr {$core_x1 - $passthrough_reach}]
        }
        soft_blockage $x0 $y0 $x1 $y1
    }
}

# The pass-through bus crosses the centre column in a lane as tall as its pin
# rows, where it takes most of the horizontal tracks, so the outline may keep
# logic out of that lane
if {$passthrough_lane > 0} {
    set lane_middle [expr {($passthrough_y0 + $passthrough_y1) / 2}]
    soft_blockage [lindex $box(B0) 2] [expr {$lane_middle - $passthrough_lane / 2}] \
        [lindex $box(B4) 0] [expr {$lane_middle + $passthrough_lane / 2}]
}

# Corridors beside the listed centre macros, and the pass-through channel
# between the stage regions and the centre column
foreach member $corridor_blockages {
    lassign $box($member) x0 y0 x1 y1
    soft_blockage $centre_x0 $y0 $x0 $y1
    soft_blockage $x1 $y0 $centre_x1 $y1
}
if {$passthrough_blockage} {
    soft_blockage [expr {$core_x0 + $passthrough_reach}] $passthrough_y0 $centre_x0 $passthrough_y1
    soft_blockage $centre_x1 $passthrough_y0 [expr {$core_x1 - $passthrough_reach}] $passthrough_y1
}

# ------------------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------------------

# The first stage sits by the west pins and the second by the east pins, so
# the crossing between them gets the full cycle.
proc unit_region {name insts x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "region $name: [llength $insts] instances"
}

proc stage_region {name pattern x0 y0 x1 y1} {
    set insts {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend insts $inst
        }
    }
    if {![llength $insts]} {
        error "floorplan: no instance matches $pattern"
    }
    unit_region $name $insts $x0 $y0 $x1 $y1
}

stage_region pass_west u_pass.stage1_* \
    $core_x0 [expr {$passthrough_y0 - $passthrough_extension}] \
    [expr {$core_x0 + $passthrough_reach}] [expr {$passthrough_y1 + $passthrough_extension}]
stage_region pass_east u_pass.stage2_* \
    [expr {$core_x1 - $passthrough_reach}] [expr {$passthrough_y0 - $passthrough_extension}] \
    $core_x1 [expr {$passthrough_y1 + $passthrough_extension}]

# ------------------------------------------------------------------------------
# Read data of the bank pairs
# ------------------------------------------------------------------------------

# The logic that the port-1 data rows of a pair drive, up to the first
# registers, stands in the channel between the pair's banks: the word select,
# the pair's byte select and the registers that hold a word for a stopped
# port. Only the byte select's 32 bits then leave the bank field for the
# window registers. The logic is found by its connections, since synthesis
# names no gate after its source.
proc read_logic {banks} {
    set cone {}
    set reached {}
    set frontier {}
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }

    # Level by level, through gates, up to registers
    while {[llength $frontier]} {
        set next {}
        foreach iterm [concat {*}[lmap net $frontier {$net getITerms}]] {
            set load [$iterm getInst]
            set master [$load getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $cone [$load getName]]} continue
            if {[$master isSequential]} {
                dict set reached [$load getName] $load
                continue
            }
            dict set cone [$load getName] $load
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
        set frontier $next
    }

    # Registers that the logic both loads and reads, the held words. The
    # window registers that it loads stay out, and so do the select
    # registers, which serve every pair.
    set members [dict values $cone]
    foreach register [dict values $reached] {
        foreach iterm [$register getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [dict exists $cone [[$load getInst] getName]]} {
                    lappend members $register
                    break
                }
            }
        }
    }
    return [lsort -unique $members]
}

foreach {upper lower} $read_pairs {
    set members [read_logic [list $macro($upper) $macro($lower)]]
    if {![llength $members]} {
        error "floorplan: no logic on the port-1 data of $upper and $lower"
    }
    lassign $box($lower) x0 - x1 y0
    set y1 [lindex $box($upper) 1]
    unit_region read_$upper$lower $members $x0 [expr {$y0 + $row_halo}] $x1 [expr {$y1 - $row_halo}]
}

# The output packer takes the south of the centre column, from the output
# pins on the south edge up to the pass-through channel or to the outline's
# reach, so that the last stages of the filter spread south from the bank
# field. Global placement keeps every other cell out of the region.
set south_y1 [expr {$south_unit_reach eq "" ? $passthrough_y1 : $core_y0 + $south_unit_reach}]
foreach pattern $south_units {
    stage_region south_[lindex [split $pattern .] 0] $pattern \
        $centre_x0 $core_y0 $centre_x1 $south_y1
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A first run for a new outline stops here and leaves the macro field for the
# pin plan's generator.
if {[info exists ::env(PIN_PLAN_DEF)]} {
    write_def $::env(PIN_PLAN_DEF)
    puts "pin plan options: --keep-out [format %g $pin_keep_out] --spacing $pin_spacing"
    exit
}

# Every pin comes from the outline's pin plan, so none moves with the netlist.
if {![file readable $pin_plan]} {
    error "floorplan: no pin plan $pin_plan"
}
set tech [[ord::get_db] getTech]
set plan [open $pin_plan]
set planned 0
while {[gets $plan line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name side layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "floorplan: pin plan line '$line' names no port or layer"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr planned
}
close $plan
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "floorplan: port [$bterm getName] has no place in $pin_plan"
    }
}
puts "pins: $planned placed from [file tail $pin_plan]"

# The fill queue's data registers take fill_data straight from the port, so
# they sit under the fill pins. Far from them, as placement left them on its
# own, the input path had under 0.8 ns of setup at 90 MHz and still needed
# hold delay.
set pin_x0 $core_x1
set pin_x1 $core_x0
foreach bterm [$block getBTerms] {
    if {![string match fill_* [$bterm getName]]} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x0 [expr {min($pin_x0, [um [$pin_box xMin]])}]
    set pin_x1 [expr {max($pin_x1, [um [$pin_box xMax]])}]
}
stage_region fill_queue u_tiles.u_fill.queue_data* \
    [expr {$pin_x0 - $fill_queue_reach}] [expr {$core_y1 - $fill_queue_reach}] \
    [expr {$pin_x1 + $fill_queue_reach}] $core_y1

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

save_stage floorplan
report_summary floorplan 0
