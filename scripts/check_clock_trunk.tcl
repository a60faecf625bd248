# ==============================================================================
# check_clock_trunk.tcl : clock trunk layers, widths and spacing in the DEF
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set trunk_layers {met3 met4}
set width_factor   2.0
set spacing_factor 2.0
set stub_radius  3.0

# Neighbours are searched this far from each trunk segment, in um
set neighbour_reach 2.0

set clock_ports {core_clk reg_clk}
if {[info exists ::env(CLOCK_PORTS)]} {
    set clock_ports $::env(CLOCK_PORTS)
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {TECH_LEF SC_LEF SRAM_LEFS ROUTED_DEF} {
    if {![info exists ::env($name)]} {
        error "check_clock_trunk: $name is not set"
    }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS) $::env(ROUTED_DEF)] {
    if {![file readable $file]} {
        error "check_clock_trunk: cannot read $file"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Buffers, inverters, delay cells and clock gates carry the clock on; any other
# load on a clock net is a sink (a register or macro clock pin).
proc tree_output {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] && $pin eq "A"} {
        return $inst
    }
    if {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
        return $inst
    }
    return ""
}

# Walk the clock nets from each port. A trunk net feeds only tree cells, so it
# runs from the root up to the inputs of the last buffer level. A net with a
# sink among its loads is a leaf net and keeps the default rule.
set trunk_nets {}
set leaf_count 0
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "check_clock_trunk: no clock port $port"
    }
    lappend queue [$bterm getNet]
}
set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [tree_output $iterm]
        if {$inst eq ""} {
            incr sinks
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
    if {$sinks} {
        incr leaf_count
    } else {
        lappend trunk_nets $net
    }
}

# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------

# Excluded: vias, and pin-access stubs, which are wires lying wholly within
# stub_radius of one of the net's own pins. A buffer's pins are on li1 and
# met1, so every trunk net must leave its pins through met1 and met2 and, near
# them, at the default width before it reaches its met3 and met4 route.
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Spacing that a rule gives a layer, or the layer's own where the rule has none
proc rule_spacing {rule layer} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > 0} {
            return [$layer_rule getSpacing]
        }
    }
    return [$layer getSpacing]
}

# Wire segments as {layer width spacing length x0 y0 x1 y1}, vias left out.
# The width and spacing are taken from the non-default rule of the path where
# it has one, as a DEF reader or the GDS writer would. The iterator draws the
# segment box at that width too, and the spacing below is measured on it.
proc wire_segments {wire} {
    set segments {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set rule [odb::dbWirePath_rule_get $path]
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} continue
            set layer [odb::dbWirePathShape_layer_get $piece]
            set drawn [$layer getWidth]
            set width $drawn
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set width [$layer_rule getWidth]
                }
            }
            set spacing [rule_spacing $rule $layer]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set length [expr {max($x1 - $x0, $y1 - $y0) - $drawn}]
            lappend segments [list $layer $width $spacing $length $x0 $y0 $x1 $y1]
        }
    }
    return $segments
}

proc is_stub {x0 y0 x1 y1 pins} {
    set reach [expr {round($::stub_radius * $::dbu)}]
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
            return 1
        }
    }
    return 0
}

# A trunk net's own rule must give the double spacing on every trunk layer,
# whatever its wires show.
set bad         {}
foreach net $trunk_nets {
    set rule [$net getNonDefaultRule]
    foreach name $trunk_layers {
        set layer [$tech findLayer $name]
        set least [expr {$spacing_factor * [um [$layer getSpacing]]}]
        set spacing [um [rule_spacing $rule $layer]]
        if {$spacing < $least - 1e-3} {
            set rule_name [expr {$rule eq "NULL" ? "no rule" : "rule [$rule getName]"}]
            lappend bad [format "%s %s spaces %s at %.3f um, under %.3f" [$net getName] $rule_name $name $spacing $least]
        }
    }
}
set unrouted    {}
set checked     0
set stubs       0
set trunk_length 0.0
set pieces      {}
foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set pins [pin_boxes $net]
    foreach segment [wire_segments $wire] {
        lassign $segment layer width spacing length x0 y0 x1 y1
        set name [$layer getName]
        if {[is_stub $x0 $y0 $x1 $y1 $pins]} {
            incr stubs
            continue
        }
        incr checked
        set width  [um $width]
        set length [um $length]
        set trunk_length [expr {$trunk_length + $length}]
        set least  [expr {$width_factor * [um [$layer getWidth]]}]
        set where  [format "(%.2f %.2f)-(%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
        if {$name in $trunk_layers} {
            lappend pieces [list [$net getName] $name $x0 $y0 $x1 $y1]
        }
        if {$name ni $trunk_layers} {
            lappend bad [format "%s %s %.2f um long on %s" [$net getName] $where $length $name]
        } elseif {$width < $least - 1e-3} {
            lappend bad [format "%s %s on %s %.3f um wide, under %.3f" [$net getName] $where $name $width $least]
        } elseif {[um $spacing] < $spacing_factor * [um [$layer getSpacing]] - 1e-3} {
            lappend bad [format "%s %s on %s spaced %.3f um, under %.3f" [$net getName] $where $name \
                [um $spacing] [expr {$spacing_factor * [um [$layer getSpacing]]}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Drawn spacing
# ------------------------------------------------------------------------------

# Every trunk segment on met3 and met4 goes into a grid of bins, grown by the
# search reach. Every shape of the layout on those layers is then measured
# against the segments in its bins, and each segment keeps its nearest shape
# of another net.
set bin_size [expr {20 * $dbu}]
set reach    [expr {round($neighbour_reach * $dbu)}]
array set bins   {}
array set shapes {wiring 0 supply 0 pins 0}
set id 0
foreach piece $pieces {
    lassign $piece net name x0 y0 x1 y1
    set piece_net($id)       $net
    set piece_box($id)       [list $x0 $y0 $x1 $y1]
    set nearest($id)         {}
    set nearest_squared($id) [expr {$reach * $reach + 1}]
    for {set ix [expr {($x0 - $reach) / $bin_size}]} {$ix <= ($x1 + $reach) / $bin_size} {incr ix} {
        for {set iy [expr {($y0 - $reach) / $bin_size}]} {$iy <= ($y1 + $reach) / $bin_size} {incr iy} {
            lappend bins($name,$ix,$iy) $id
        }
    }
    incr id
}

proc measure {owner name x0 y0 x1 y1} {
    incr ::shapes($::source)
    for {set ix [expr {$x0 / $::bin_size}]} {$ix <= $x1 / $::bin_size} {incr ix} {
        for {set iy [expr {$y0 / $::bin_size}]} {$iy <= $y1 / $::bin_size} {incr iy} {
            if {![info exists ::bins($name,$ix,$iy)]} continue
            foreach id $::bins($name,$ix,$iy) {
                if {$::piece_net($id) eq $owner} continue
                lassign $::piece_box($id) px0 py0 px1 py1
                set dx [expr {max(0, $px0 - $x1, $x0 - $px1)}]
                set dy [expr {max(0, $py0 - $y1, $y0 - $py1)}]
                set squared [expr {$dx * $dx + $dy * $dy}]
                if {$squared < $::nearest_squared($id)} {
                    set ::nearest_squared($id) $squared
                    set ::nearest($id) [list $owner $x0 $y0 $x1 $y1]
                }
            }
        }
    }
}

# Via boxes on the trunk layers, relative to the via origin
proc via_boxes {via} {
    if {![info exists ::via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $::trunk_layers} {
                lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set ::via_cache($via) $boxes
    }
    return $::via_cache($via)
}

# A wire or strap box, or the boxes of a via, on the trunk layers. A wire
# shape gives its generated via by getVia and a strap box by getBlockVia.
proc measure_shape {owner shape layer block_via} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape $block_via]
        }
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via] {
            lassign $box name x0 y0 x1 y1
            measure $owner $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        }
    } elseif {[$layer getName] in $::trunk_layers} {
        measure $owner [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
}

# Patches (RECT in the DEF) are skipped by the path iterator, and the decoder
# gives a patch's point and layer but not its corners in Tcl. The corners are
# read from the raw wire instead: opcode 14, with the three operands after it.
proc measure_patches {owner wire} {
    set corners {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend corners [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    if {![llength $corners]} return
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} continue
        lassign [$decoder getPoint] x y
        lassign [lindex $corners $count] dx0 dy0 dx1 dy1
        incr count
        set name [[$decoder getLayer] getName]
        if {$name in $::trunk_layers} {
            measure $owner $name [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]
        }
    }
    if {$count != [llength $corners]} {
        error "check_clock_trunk: $owner has [llength $corners] patches in its wire but $count decoded"
    }
}

# Box of a master's shape placed by an instance transform
proc place_box {transform x0 y0 x1 y1} {
    lassign [$transform getOffset] ox oy
    switch -- [$transform getOrient] {
        R0    { set box [list $x0 $y0 $x1 $y1] }
        R90   { set box [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
        R180  { set box [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
        R270  { set box [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
        MY    { set box [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
        MX    { set box [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
        MXR90 { set box [list $y0 $x0 $y1 $x1] }
        MYR90 { set box [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
        default { error "check_clock_trunk: orientation [$transform getOrient]" }
    }
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]
}

# Signal and clock wires, their vias and patches
set source wiring
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set owner [$net getName]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            measure_shape $owner [odb::dbWirePathShape_shape_get $piece] \
                [odb::dbWirePathShape_layer_get $piece] getVia
        }
    }
    measure_patches $owner $wire
}

# Supply straps, their fill and vias
set source supply
foreach net [$block getNets] {
    set owner [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            measure_shape $owner $box [$box getTechLayer] getBlockVia
        }
    }
}

# Pins of instances and of the block, named by instance and pin where on no net
set source pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists pin_layers([$master getName])]} {
        set pin_layers([$master getName]) 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
                        set pin_layers([$master getName]) 1
                    }
                }
            }
        }
    }
    if {!$pin_layers([$master getName])} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set name [[$box getTechLayer] getName]
                if {$name ni $trunk_layers} continue
                measure $owner $name {*}[place_box $transform [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name in $trunk_layers} {
                measure $owner $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Nearest neighbour of each segment against twice the layer spacing
proc where {box} {
    lassign $box x0 y0 x1 y1
    format "(%.2f %.2f)-(%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]
}
set close {}
set spacing_lines {}
set least_spacing {}
foreach name $trunk_layers {
    set least [expr {round($spacing_factor * [[$tech findLayer $name] getSpacing])}]
    set measured 0
    set clear 0
    set smallest {}
    for {set id 0} {$id < [llength $pieces]} {incr id} {
        if {[lindex $pieces $id 1] ne $name} continue
        incr measured
        if {![llength $nearest($id)]} {
            incr clear
            continue
        }
        set distance [expr {sqrt($nearest_squared($id))}]
        lassign $nearest($id) owner
        set line [format "%s %s on %s %.3f um from %s %s" $piece_net($id) [where $piece_box($id)] $name \
            [um $distance] $owner [where [lrange $nearest($id) 1 end]]]
        if {$nearest_squared($id) < $least * $least} {
            lappend close "$line, under [format %.3f [um $least]]"
        }
        if {![llength $smallest] || $nearest_squared($id) < [lindex $smallest 2]} {
            set smallest [list $distance $line $nearest_squared($id) 1]
        } elseif {$nearest_squared($id) == [lindex $smallest 2]} {
            lset smallest 3 [expr {[lindex $smallest 3] + 1}]
        }
    }
    if {[llength $smallest]} {
        lappend spacing_lines [format "%s  %d segments measured, %d with no other net within %.1f um, %d at the least spacing, among them %s" \
            $name $measured $clear $neighbour_reach [lindex $smallest 3] [lindex $smallest 1]]
        lappend least_spacing [format "%s %.3f um" $name [um [lindex $smallest 0]]]
    } else {
        lappend spacing_lines [format "%s  %d segments measured, none with another net within %.1f um" \
            $name $measured $neighbour_reach]
        lappend least_spacing [format "%s over %.1f um" $name $neighbour_reach]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach line [lrange $bad 0 19] {
    puts "  off   $line"
}
foreach name [lrange $unrouted 0 9] {
    puts "  unrouted  $name"
}
foreach line $spacing_lines {
    puts "  spacing  $line"
}
foreach line $close {
    puts "  close  $line"
}
puts [format "  shapes  %d of signal and clock nets, %d of supply nets and %d of pins read on %s" \
    $shapes(wiring) $shapes(supply) $shapes(pins) [join $trunk_layers /]]
set text [format "%d trunk nets (%d leaf nets), %d segments over %.0f um checked, %d stubs left out, %d rules or segments off %s or under %.1f times width or spacing, %d trunk nets unrouted, %d segments drawn closer than %.1f times the spacing to another net (least %s)" \
    [llength $trunk_nets] $leaf_count $checked $trunk_length $stubs [llength $bad] [join $trunk_layers /] $width_factor [llength $unrouted] \
    [llength $close] $spacing_factor [join $least_spacing ", "]]
if {![llength $trunk_nets]} {
    puts "FAIL  clock_trunk  no trunk net: the clock tree is not built ($leaf_count leaf nets)"
    exit 1
}
if {![llength $pieces] || !$shapes(wiring) || !$shapes(supply)} {
    puts "FAIL  clock_trunk  drawn spacing not measured: [llength $pieces] trunk segments, $shapes(wiring) wiring and $shapes(supply) supply shapes on [join $trunk_layers /]"
    exit 1
}
if {[llength $bad] || [llength $unrouted] || [llength $close]} {
    puts "FAIL  clock_trunk  $text"
    exit 1
}
puts "PASS  clock_trunk  $text"
exit 0
