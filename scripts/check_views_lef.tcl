# ==============================================================================
# check_views_lef.tcl : hand-off LEF abstract against floorplan and DEF
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Port patterns by die edge, and the groups of the north edge from west to
# east, as flow/floorplan.tcl places them
set pin_sides {
    north {fill_* core_clk core_rst_n test_mode scan_* reg_* treq_*}
    south {pix_*}
    west  {trk_in_*}
    east  {trk_out_*}
}
set north_groups {
    fill {fill_*}
    test {core_clk core_rst_n test_mode scan_*}
    reg  {reg_*}
    treq {treq_*}
}
set supply_nets   {VPWR VGND}
set supply_layer  met5
set supply_sides  {west east}
set blocked_layers {met1 met2 met3 met4 met5}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] check_report.tcl]

foreach name {TECH_LEF SC_LEF SRAM_LEFS VIEW_LEF ROUTED_DEF INTERFACE_DOC DESIGN_TOP FIGURES} {
    if {![info exists ::env($name)]} {
        item 0 inputs/$name "not set"
        finish
    }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS) $::env(VIEW_LEF) $::env(ROUTED_DEF) $::env(INTERFACE_DOC)] {
    if {![file readable $file]} {
        item 0 inputs "cannot read $file"
        finish
    }
}

set settings_file [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_file $::env(FLOW_SETTINGS)
}
set ::env(PDK_ROOT) [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
source $settings_file

# Ports of the interface table, each bus as its bits
set in [open $::env(INTERFACE_DOC)]
set doc [read $in]
close $in
set doc_ports {}
foreach {match name direction width} [regexp -all -inline -line {^``(\w+)``\s+(in|out|inout)\s+(\d+)\s} $doc] {
    if {$width == 1} {
        lappend doc_ports $name
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend doc_ports "$name\[$bit\]"
        }
    }
}
if {![llength $doc_ports]} {
    item 0 inputs/interface "no port table in $::env(INTERFACE_DOC)"
    finish
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
read_lef $::env(VIEW_LEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set master [$db findMaster $::env(DESIGN_TOP)]
if {$master eq "NULL"} {
    item 0 lef/macro "no macro $::env(DESIGN_TOP) in $::env(VIEW_LEF)"
    finish
}

proc um {value} {
    expr {$value / double($::dbu)}
}

set figures [open $::env(FIGURES) w]
puts $figures "# figure\tname\tlef\treference"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set width  [$master getWidth]
set height [$master getHeight]
set lef_scale [expr {double($dbu) / [[$master getLib] getDbUnitsPerMicron]}]
set width  [expr {round($width * $lef_scale)}]
set height [expr {round($height * $lef_scale)}]
puts $figures "size\tum\t[um $width] x [um $height]\t[um [$die dx]] x [um [$die dy]]"
item [expr {[$master getType] eq "BLOCK"}] lef/class "class [$master getType]"
item [expr {$width == [$die dx] && $height == [$die dy]}] lef/size \
    [format "%.3f x %.3f um, die %.3f x %.3f um, %.0f um2" [um $width] [um $height] [um [$die dx]] [um [$die dy]] \
        [expr {[um $width] * [um $height]}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Boxes of each pin in the LEF and in the DEF, in DEF units
set lef_boxes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_boxes [$mterm getName] [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value * $lef_scale)}}]]
        }
    }
}
set def_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend def_boxes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set lef_names [lsort [dict keys $lef_boxes]]
set def_names [lsort [dict keys $def_boxes]]
set signal_names [lsort [lmap name $lef_names {expr {$name in $supply_nets ? [continue] : $name}}]]
puts $figures "pins\tcount\t[llength $lef_names]\t[llength $def_names]"
item [expr {$lef_names eq $def_names}] lef/pins/names \
    "[llength $lef_names] pins, DEF [llength $def_names]; only in LEF [lrange [lmap n $lef_names {expr {$n in $def_names ? [continue] : $n}}] 0 2], only in DEF [lrange [lmap n $def_names {expr {$n in $lef_names ? [continue] : $n}}] 0 2]"
item [expr {$signal_names eq [lsort $doc_ports]}] lef/pins/interface \
    "[llength $signal_names] signal pins, [llength $doc_ports] ports in [file tail $::env(INTERFACE_DOC)]"

set moved {}
foreach name $lef_names {
    if {![dict exists $def_boxes $name] || [lsort [dict get $lef_boxes $name]] ne [lsort [dict get $def_boxes $name]]} {
        lappend moved $name
    }
}
item [expr {![llength $moved]}] lef/pins/positions "[llength $moved] pins whose shapes differ from the DEF [lrange $moved 0 3]"

# Side of a box on the die edge
proc side_of {box} {
    lassign $box layer x0 y0 x1 y1
    set sides {}
    if {$x0 == [$::die xMin]} { lappend sides west }
    if {$x1 == [$::die xMax]} { lappend sides east }
    if {$y0 == [$::die yMin]} { lappend sides south }
    if {$y1 == [$::die yMax]} { lappend sides north }
    return $sides
}

proc expected_side {name} {
    foreach {side patterns} $::pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set wrong_side {}
set wrong_layer {}
set side_count [dict create north 0 south 0 west 0 east 0]
foreach name $signal_names {
    set wanted [expected_side $name]
    foreach box [dict get $lef_boxes $name] {
        set sides [side_of $box]
        if {$sides ne $wanted} {
            lappend wrong_side "$name on $sides, not $wanted"
        }
        set layer_wanted [expr {$wanted in {north south} ? $pin_ver_layer : $pin_hor_layer}]
        if {[lindex $box 0] ne $layer_wanted} {
            lappend wrong_layer "$name on [lindex $box 0], not $layer_wanted"
        }
    }
    if {$wanted ne ""} {
        dict incr side_count $wanted
    }
}
puts $figures "sides\tpins\t[join [lmap {side count} $side_count {string cat $side " " $count}] {, }]\t-"
item [expr {![llength $wrong_side]}] lef/pins/sides \
    "[join [lmap {side count} $side_count {string cat $side " " $count}] {, }]; [llength $wrong_side] off their edge [lrange $wrong_side 0 2]"
item [expr {![llength $wrong_layer]}] lef/pins/layers \
    "north and south on $pin_ver_layer, west and east on $pin_hor_layer; [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 2]"

# North groups from west to east
set spans {}
foreach {group patterns} $north_groups {
    set low ""
    set high ""
    foreach name $signal_names {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {!$hit} continue
        foreach box [dict get $lef_boxes $name] {
            lassign $box layer x0 y0 x1
            if {$low eq "" || $x0 < $low} { set low $x0 }
            if {$high eq "" || $x1 > $high} { set high $x1 }
        }
    }
    lappend spans $group $low $high
}
set ordered 1
set previous ""
foreach {group low high} $spans {
    if {$low eq "" || ($previous ne "" && $low <= $previous)} {
        set ordered 0
    }
    set previous $high
}
item $ordered lef/pins/north_order [join [lmap {group low high} $spans {format "%s %.1f-%.1f" $group [um $low] [um $high]}] ", "]

# Supply pins: the met5 strap ends on the west and east edges
set supply_boxes 0
set supply_wrong {}
foreach name $supply_nets {
    if {![dict exists $lef_boxes $name]} {
        lappend supply_wrong "$name missing"
        continue
    }
    set mterm [$master findMTerm $name]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend supply_wrong "$name of use [$mterm getSigType]"
    }
    foreach box [dict get $lef_boxes $name] {
        incr supply_boxes
        if {[lindex $box 0] ne $supply_layer || [side_of $box] ni $supply_sides} {
            lappend supply_wrong "$name [lindex $box 0] [side_of $box]"
        }
    }
}
puts $figures "supply\tstrap ends\t$supply_boxes\t[llength [concat {*}[lmap name $supply_nets {expr {[dict exists $def_boxes $name] ? [dict get $def_boxes $name] : {}}}]]]"
item [expr {$supply_boxes > 0 && ![llength $supply_wrong]}] lef/supply \
    "$supply_boxes strap ends on $supply_layer at the [join $supply_sides { and }] edges [lrange $supply_wrong 0 2]"

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Each metal is blocked over the die but for its pins, and no obstruction
# overlaps a pin.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value * $lef_scale)}}]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer $blocked_layers {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set pins {}
    dict for {name boxes} $lef_boxes {
        foreach box $boxes {
            if {[lindex $box 0] eq $layer} {
                lappend pins [lrange $box 1 end]
            }
        }
    }
    set pin_area 0.0
    set overlaps 0
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set pin_area [expr {$pin_area + double($px1 - $px0) * ($py1 - $py0)}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {min($x1, $px1) > max($x0, $px0) && min($y1, $py1) > max($y0, $py0)} {
                incr overlaps
            }
        }
    }
    set covered [expr {($area + $pin_area) / $die_area}]
    puts $figures "obstruction\t$layer\t[format %.6f $covered]\t1"
    item [expr {abs($covered - 1.0) < 1e-6 && !$overlaps}] lef/obstruction/$layer \
        [format "%d rectangles and %d pins cover %.6f of the die, %d overlaps of a pin" [llength $rects] [llength $pins] $covered $overlaps]
}
close $figures

finish
