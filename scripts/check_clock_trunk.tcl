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
# The path iterator draws every segment at the layer's default width, so the
# width and spacing are taken from the non-default rule of the path where it
# has one, as a DEF reader or the GDS writer would.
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
# Verdict
# ------------------------------------------------------------------------------

foreach line [lrange $bad 0 19] {
    puts "  off   $line"
}
foreach name [lrange $unrouted 0 9] {
    puts "  unrouted  $name"
}
set text [format "%d trunk nets (%d leaf nets), %d segments over %.0f um checked, %d stubs left out, %d rules or segments off %s or under %.1f times width or spacing, %d trunk nets unrouted" \
    [llength $trunk_nets] $leaf_count $checked $trunk_length $stubs [llength $bad] [join $trunk_layers /] $width_factor [llength $unrouted]]
if {![llength $trunk_nets]} {
    puts "FAIL  clock_trunk  no trunk net: the clock tree is not built ($leaf_count leaf nets)"
    exit 1
}
if {[llength $bad] || [llength $unrouted]} {
    puts "FAIL  clock_trunk  $text"
    exit 1
}
puts "PASS  clock_trunk  $text"
exit 0
