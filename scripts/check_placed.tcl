# ==============================================================================
# check_placed.tcl : placed design against floorplan and scan targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set utilization_margin  0.02
set signal_layers_plan  met1-met4
set clock_layers_plan   met3-met4
set grid_layers_plan    {met1 met4 met5}
set chain_clocks        {core_clk core_clk core_clk core_clk core_clk core_clk core_clk reg_clk}

# Port patterns by die edge
set pin_sides {
    north {core_clk core_rst_n reg_* fill_* treq_* test_mode scan_*}
    south {pix_*}
    west  {trk_in_*}
    east  {trk_out_*}
}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach name {TECH_LEF SC_LEF SRAM_LEFS NETLIST PLACED_DEF} {
    if {![info exists ::env($name)]} {
        error "check_placed: $name is not set"
    }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS) $::env(NETLIST) $::env(PLACED_DEF)] {
    if {![file readable $file]} {
        error "check_placed: cannot read $file"
    }
}

set settings_file [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings_file $::env(FLOW_SETTINGS)
}
source $settings_file

# Columns from north to south, and the pairs that face each other
set west_column [dict get $macro_columns west]
set east_column [dict get $macro_columns east]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDefUnits]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set failures 0
set items    0

proc item {passed name text} {
    incr ::items
    set text [string trimright $text]
    if {$passed} {
        puts [format "PASS  %-28s %s" $name $text]
    } else {
        incr ::failures
        puts [format "FAIL  %-28s %s" $name $text]
    }
}

proc near {value target margin} {
    expr {abs($value - $target) <= $margin + 1e-9}
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings_aspect [expr {$core_rows * $row_height / ($core_sites * $site_width)}]
item [near $settings_aspect $planned_aspect $aspect_margin] settings/aspect \
    [format "%s outline, core of %d sites by %d rows, aspect %.3f (plan %.2f)" $outline $core_sites $core_rows $settings_aspect $planned_aspect]
item [expr {$signal_layers eq $signal_layers_plan}] settings/signal_layers \
    "signal_layers $signal_layers (plan $signal_layers_plan)"
item [expr {$clock_layers eq $clock_layers_plan}] settings/clock_layers \
    "clock_layers $clock_layers (plan $clock_layers_plan)"
item [expr {$macro_halo > 0}] settings/macro_halo \
    "macro_halo $macro_halo um"

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Cell area of the synthesized netlist, counted by instance line, so that taps,
# buffers and scan flops added later do not move the figure.
set cell_area  0.0
set macro_area 0.0
set unknown    {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} continue
    if {$cell in {module input output inout wire reg assign}} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        lappend unknown $cell
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $netlist

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area   [expr {$core_width * $core_height}]

item [expr {![llength $unknown]}] netlist/cells \
    "[llength [lsort -unique $unknown]] cell types of the netlist have no LEF [lrange [lsort -unique $unknown] 0 4]"
set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0}]
item [near $utilization $planned_utilization $utilization_margin] utilization \
    [format "%.1f%% = (cells %.0f + macros %.0f um2) / core %.0f um2 (plan %.0f +- %.0f)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area \
        [expr {100 * $planned_utilization}] [expr {100 * $utilization_margin}]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set aspect [expr {$core_width > 0 ? $core_height / $core_width : 0}]
item [expr {[near $aspect $planned_aspect $aspect_margin] && $core_height > $core_width}] aspect \
    [format "core %.1f x %.1f um, height over width %.3f (plan %.2f +- %.2f, taller than wide)" \
        $core_width $core_height $aspect $planned_aspect $aspect_margin]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macro_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        set key B$index
    } elseif {[regexp {u_h(\d)\.} $name -> index]} {
        set key H$index
    } else {
        item 0 macros/name "$name is neither a bank nor a terrain SRAM"
        continue
    }
    set macro($key) $inst
    lappend macro_names $key
    set box [$inst getBBox]
    set macro_box($key) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set expected [lsort [concat $west_column $east_column $centre_stack]]
set found [lsort $macro_names]
item [expr {$found eq $expected}] macros/present "found [join $found { }]"
if {$found ne $expected} {
    puts "check_placed: the macro checks need all ten SRAMs"
    puts "SUMMARY $failures of $items items failed"
    exit 1
}

# Placement status
set loose {}
foreach key $found {
    if {[$macro($key) getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "$key [$macro($key) getPlacementStatus]"
    }
}
item [expr {![llength $loose]}] macros/fixed "[llength $loose] macros not fixed [join $loose {, }]"

# Columns, order and pairing
set die [$block getDieArea]
set centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set misplaced {}
foreach {column side} [list $west_column west $east_column east] {
    set previous ""
    foreach key $column {
        lassign $macro_box($key) x0 y0 x1 y1
        if {($side eq "west" && $x1 > $centre_x) || ($side eq "east" && $x0 < $centre_x)} {
            lappend misplaced "$key not in the $side column"
        }
        if {$previous ne "" && $y1 > [lindex $macro_box($previous) 1]} {
            lappend misplaced "$key not south of $previous"
        }
        set previous $key
    }
}
foreach west $west_column east $east_column {
    if {abs([lindex $macro_box($west) 1] - [lindex $macro_box($east) 1]) > 1.0} {
        lappend misplaced "$west and $east not level"
    }
}
set previous ""
foreach key $centre_stack {
    lassign $macro_box($key) x0 y0 x1 y1
    if {abs(($x0 + $x1) / 2 - $centre_x) > 1.0} {
        lappend misplaced "$key not centred"
    }
    if {$previous ne "" && $y1 > [lindex $macro_box($previous) 1]} {
        lappend misplaced "$key not south of $previous"
    }
    set previous $key
}
item [expr {![llength $misplaced]}] macros/columns \
    "[join $west_column {, }] west, [join $east_column {, }] east, [join $centre_stack {, }] centred, north to south, pairs level: [llength $misplaced] misses [join $misplaced {, }]"

# Channels between stacked SRAMs. The one that carries the pass-through bus
# must be the widest.
set channel_text {}
set widened 1
foreach column [list $west_column $east_column] {
    set gaps {}
    set passthrough 0
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        set gap [expr {[lindex $macro_box($upper) 1] - [lindex $macro_box($lower) 3]}]
        if {[list $upper $lower] in [dict values $passthrough_pairs]} {
            set passthrough $gap
        } else {
            lappend gaps $gap
        }
        lappend channel_text [format "%s-%s %.1f" $upper $lower $gap]
    }
    foreach gap $gaps {
        if {$gap >= $passthrough} {
            set widened 0
        }
    }
}
item $widened macros/channels "widest at the pass-through bus: [join $channel_text {, }] um"

# Orientation: port 0 (clk0 and the address pins on the LEF's west edge)
# faces the centre of the die in both columns, so paired banks face each other.
# A macro planned to face port 1 inward is judged by clk1, near the LEF's
# east edge.
set turned {}
foreach key $found {
    set inst $macro($key)
    set pin [$inst findITerm [expr {$key in $port1_inward ? "clk1" : "clk0"}]]
    set pin_box [$pin getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    lassign $macro_box($key) x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set facing [expr {$pin_x > $middle ? "east" : "west"}]
    if {$key in $centre_stack} {
        set planned [dict get $centre_orients $key]
        if {[$inst getOrient] ne $planned} {
            lappend turned "$key [$inst getOrient], not $planned"
        }
        continue
    }
    set wanted [expr {$key in $west_column ? "east" : "west"}]
    if {$facing ne $wanted} {
        lappend turned "$key [$inst getOrient] faces $facing"
    }
}
item [expr {![llength $turned]}] macros/orientation \
    "port [expr {[llength $port1_inward] ? "0, or 1 on [join $port1_inward {, }]," : 0}] faces the centre: [llength $turned] misses [join $turned {, }]"

# Banks read in pairs: the port-1 data row of the upper bank faces down and
# that of the lower bank up, across the channel between them.
if {[llength $read_pairs]} {
    set apart {}
    foreach {upper lower} $read_pairs {
        foreach key [list $upper $lower] wanted {down up} {
            set pin_box [[$macro($key) findITerm {dout1[0]}] getBBox]
            set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
            lassign $macro_box($key) x0 y0 x1 y1
            set facing [expr {$pin_y > ($y0 + $y1) / 2 ? "up" : "down"}]
            if {$facing ne $wanted} {
                lappend apart "$key faces $facing"
            }
        }
    }
    item [expr {![llength $apart]}] macros/read_pairs \
        "port-1 rows of [expr {[llength $read_pairs] / 2}] pairs face each other: [llength $apart] misses [join $apart {, }]"
}

# Halo: no standard cell within macro_halo of a macro
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cx0 [um [$box xMin]]
    set cy0 [um [$box yMin]]
    set cx1 [um [$box xMax]]
    set cy1 [um [$box yMax]]
    foreach key $found {
        lassign $macro_box($key) x0 y0 x1 y1
        if {$cx1 > $x0 - $macro_halo + 1e-3 && $cx0 < $x1 + $macro_halo - 1e-3 &&
            $cy1 > $y0 - $macro_halo + 1e-3 && $cy0 < $y1 + $macro_halo - 1e-3} {
            lappend crowded "[$inst getName] at $key"
        }
    }
}
item [expr {![llength $crowded]}] macros/halo \
    "[llength $crowded] cells within $macro_halo um of a macro [join [lrange $crowded 0 2] {, }]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc pin_side {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            set y  [expr {($y0 + $y1) / 2}]
            if {abs($y1 - $::die_y1) < 1e-3} { return [list north $y] }
            if {abs($y0 - $::die_y0) < 1e-3} { return [list south $y] }
            if {abs($x0 - $::die_x0) < 1e-3} { return [list west $y] }
            if {abs($x1 - $::die_x1) < 1e-3} { return [list east $y] }
            return [list inside $y]
        }
    }
    return [list unplaced 0]
}

proc wanted_side {name} {
    foreach {side patterns} $::pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

# The pass-through pins stand at the height of the widened channel.
foreach side {west east} {
    lassign [dict get $passthrough_pairs $side] upper lower
    set channel($side) [list [lindex $macro_box($lower) 3] [lindex $macro_box($upper) 1]]
}

set wrong {}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    lassign [pin_side $bterm] side y
    set wanted [wanted_side $name]
    if {$wanted eq ""} {
        lappend wrong "$name has no planned side"
    } elseif {$side ne $wanted} {
        lappend wrong "$name on $side, not $wanted"
    } elseif {$side in {west east}} {
        lassign $channel($side) low high
        if {$y < $low - $passthrough_overhang || $y > $high + $passthrough_overhang} {
            lappend wrong [format "%s at y %.1f, outside the channel %.1f-%.1f" $name $y $low $high]
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
item [expr {![llength $wrong]}] pins/sides \
    "$signal_pins signal pins, [llength $wrong] misplaced [join [lrange $wrong 0 3] {, }]"

# Every pin stands on its rectangle of the outline's pin plan.
set plan_file [open $pin_plan]
set off_plan {}
set planned {}
while {[gets $plan_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name side layer x0 y0 x1 y1
    lappend planned $name
    set bterm [$block findBTerm $name]
    set found {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$found ne [list [list $layer $x0 $y0 $x1 $y1]]} {
        lappend off_plan "$name at [join $found {, }]"
    }
}
close $plan_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $planned} {
        lappend off_plan "[$bterm getName] not in the plan"
    }
}
item [expr {![llength $off_plan]}] pins/plan \
    "[llength $planned] pins in [file tail $pin_plan], [llength $off_plan] off it [join [lrange $off_plan 0 2] {; }]"

# Pass-through bits whose west and east pins stand at one height
set aligned 0
set bits 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^trk_in_} $name trk_out_ partner]} continue
    set east [$block findBTerm $partner]
    if {$east eq "NULL"} continue
    incr bits
    if {[lindex [pin_side $bterm] 1] == [lindex [pin_side $east] 1]} {
        incr aligned
    }
}
item [expr {$bits > 0}] pins/aligned "$aligned of $bits pass-through pins level with their partner"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A buffer, inverter or delay cell passes a chain or a clock on; a clock gate
# passes its clock.
proc passes_through {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $name]} {
        return A
    }
    if {[regexp {__s?dlclkp_} $name]} {
        return CLK
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver_of $net]
        if {$source eq ""} {
            return ""
        }
        set pin [passes_through [$source getInst]]
        if {$pin eq ""} {
            return ""
        }
        set net [[[$source getInst] findITerm $pin] getNet]
    }
    return ""
}

# Loads reached from a net through buffers: scan data pins and ports.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[passes_through $inst] eq "A"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The port, or the driving flop, behind a pin, through buffers
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return {none}
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {none}
        }
        set inst [$driver getInst]
        if {[string match *conb* [[$inst getMaster] getName]]} {
            return {tie}
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            return [list flop [clock_port [$inst findITerm CLK]]]
        }
        if {[passes_through $inst] ne "A"} {
            return {logic}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {logic}
}

# A synchronizer's first stage takes the other clock's data, an asynchronous
# port, or a constant under a raw reset (orw_reset_sync), so no chain may end
# there.
set asynchronous_ports {core_rst_n reg_rst_n}
proc first_stage {inst clock} {
    lassign [source_of [$inst findITerm D]] kind name
    switch -- $kind {
        port { return [expr {$name in $::asynchronous_ports}] }
        flop { return [expr {$name ne $clock}] }
        logic { return 0 }
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        lassign [source_of $iterm] kind name
        if {$kind eq "port" && $name in $::asynchronous_ports} {
            return 1
        }
    }
    return 0
}

# Spare flops stay off the chains by design and are counted apart.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            lappend spare_flops [$inst getName]
        } else {
            incr scan_flops
        }
    }
}
set on_chains {}

set chained 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set wanted_clock [lindex $chain_clocks $chain]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        item 0 scan/chain$chain "no scan_in\[$chain\] port"
        continue
    }
    set loads [chain_loads [$bterm getNet]]
    set length 0
    set clocks {}
    set last ""
    set problem ""
    set visited {}
    while {1} {
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] > 1} {
            set problem "forks into [llength $flops] scan inputs"
            break
        }
        if {![llength $flops]} {
            if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] < 0} {
                set problem "does not reach scan_out\[$chain\]"
            }
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $visited [$flop getName]]} {
            set problem "loops at [$flop getName]"
            break
        }
        dict set visited [$flop getName] 1
        dict set on_chains [$flop getName] 1
        incr length
        lappend clocks [clock_port [$flop findITerm CLK]]
        set last $flop
        set loads [chain_loads [[$flop findITerm Q] getNet]]
    }
    incr chained $length
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && $length == 0} {
        set problem "holds no flop"
    }
    if {$problem eq "" && $clocks ne [list $wanted_clock]} {
        set problem "clocked by [join $clocks {, }], not $wanted_clock alone"
    }
    if {$problem eq "" && ([regexp {sync[^.]*\.stage1_q} [$last getName]] || [first_stage $last $wanted_clock])} {
        set problem "ends on the first stage of a synchronizer or crossing, [$last getName]"
    }
    set text "$length flops on $wanted_clock"
    if {$problem ne ""} {
        set text "$length flops, $problem"
    }
    item [expr {$problem eq ""}] scan/chain$chain $text
}
set chained_spares 0
foreach name $spare_flops {
    if {[dict exists $on_chains $name]} {
        incr chained_spares
    }
}
item [expr {$chained - $chained_spares == $scan_flops}] scan/stitched \
    "[expr {$chained - $chained_spares}] of $scan_flops scan flops are on a chain"
item [expr {$chained_spares == 0}] scan/spares "$chained_spares of [llength $spare_flops] spare flops are on a chain"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Rails and straps count. The small DRCFILL patches that the grid generator
# leaves in its via stacks on met2 and met3 are part of those vias.
set grid_layers {}
set patch_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getWireShapeType] eq "DRCFILL"} {
                lappend patch_layers [[$box getTechLayer] getName]
            } else {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
item [expr {$grid_layers eq [lsort $grid_layers_plan]}] layers/grid \
    "rails and straps on [join $grid_layers {, }] (plan [join $grid_layers_plan {, }]), via patches on [join [lsort -unique $patch_layers] {, }]"

set signal_allowed {met1 met2 met3 met4}
set stray {}
foreach layer [lsort -unique $pin_layers] {
    if {$layer ni $signal_allowed} {
        lappend stray "pins on $layer"
    }
}
set routed 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            lappend layers [[odb::dbWirePathShape_layer_get $piece] getName]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ni $signal_allowed} {
            lappend stray "[$net getName] on $layer"
        }
    }
}
item [expr {![llength $stray]}] layers/signals \
    "pins on [join [lsort -unique $pin_layers] {, }], $routed routed nets, [llength $stray] off met1-met4 [join [lrange $stray 0 3] {, }]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "SUMMARY $failures of $items items failed"
if {$failures} {
    exit 1
}
exit 0
