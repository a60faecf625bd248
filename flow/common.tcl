# ==============================================================================
# common.tcl : common procedures of the stage scripts
# ==============================================================================

source [file dirname [info script]]/settings.tcl

set design_top  $::env(DESIGN_TOP)
set out_dir     $::env(FLOW_DIR)
set report_dir  $out_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# Both corners' cell libraries are read without corners, and each scene names
# its own. The SRAMs have a typical view only, which serves both scenes.
proc read_libraries {} {
    foreach lib [concat $::env(LIB_SLOW) $::env(LIB_FAST) $::env(SRAM_LIBS)] {
        read_liberty $lib
    }
}

proc scene_libraries {role} {
    set cells [expr {$role eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
    return [concat $cells $::env(SRAM_LIBS)]
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}

# Each corner is timed as sign-off times it, in a scene with its own copy of
# the functional constraints and that corner's derates, so that hold is
# repaired at the fast corner with its own derates. The flow sets no sign-off
# mode, so scan_en stays free for its buffer tree.
proc read_constraints {} {
    foreach role {slow fast} {
        set ::env(SIGNOFF_ROLE) $role
        read_sdc -mode $role $::env(SDC_FUNC)
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $role
            set_propagated_clock [all_clocks]
        }
    }
    unset ::env(SIGNOFF_ROLE)
    if {![info exists ::scenes_defined]} {
        foreach role {slow fast} {
            define_scene $role -mode $role -liberty [scene_libraries $role]
        }
        set ::scenes_defined 1
    }
    set_mode slow
}

# Wire values and barred cells
proc read_layout_setup {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc load_stage {stage} {
    read_db $::out_dir/$stage.odb
    read_libraries
    read_constraints
    read_layout_setup
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb
    write_def $::out_dir/$stage.def
}

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# A trunk net feeds only buffers, inverters and clock gates, so it runs from the
# root up to the inputs of the last buffer level. Any net with a register or
# macro clock pin among its loads is a leaf net.
proc tree_cell {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "A" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
        return 1
    }
    return [expr {$pin eq "CLK" && [regexp {__s?dlclkp_} $master]}]
}

proc clock_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
    }
    set trunks {}
    set leaves {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![tree_cell $iterm]} {
                incr sinks
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        } else {
            lappend trunks $net
        }
    }
    return [list $trunks $leaves]
}

# Trunk nets with wire off the clock layers, under the rule width or closer
# than twice the spacing to another trunk, away from their own pins, each
# with the boxes of its bad pieces
proc stray_trunk_wires {} {
    set block [ord::get_db_block]
    set reach [expr {round($::trunk_pin_reach * [$block getDefUnits])}]
    lassign [regexp -inline -all {\d} $::clock_layers] low high
    set layers {}
    for {set level $low} {$level <= $high} {incr level} {
        lappend layers met$level
    }
    set stray {}
    set segments {}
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
                if {$near} {
                    lappend segments [list $name $layer {*}$box 0]
                    continue
                }
                set width [$layer getWidth]
                if {$path_rule ne "NULL" && [$path_rule getLayerRule $layer] ne "NULL"} {
                    set width [[$path_rule getLayerRule $layer] getWidth]
                }
                if {[$layer getName] ni $layers || ($rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"
                        && $width < [[$rule getLayerRule $layer] getWidth])} {
                    lappend boxes $box
                } else {
                    lappend segments [list $name $layer {*}$box 1]
                }
            }
        }
        if {[llength $boxes]} {
            dict set stray $name $boxes
        }
    }

    # Trunks of two nets drawn closer than twice the layer spacing
    # The router keeps the rule's spacing along the sides of a wire but not
    # between the line ends of two trunks on one track, so those pieces are
    # counted off the rule too. Each segment goes into every bin within that
    # spacing of it, so that two line ends on either side of a bin edge still
    # meet in one bin.
    set bin [expr {20 * [$block getDefUnits]}]
    set bins {}
    foreach segment $segments {
        lassign $segment name layer x0 y0 x1 y1
        if {[$layer getName] ni $layers} continue
        set margin [expr {2 * [$layer getSpacing]}]
        for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
            for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
                dict lappend bins "[$layer getName] $bx $by" $segment
            }
        }
    }
    set close {}
    dict for {key members} $bins {
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] name layer x0 y0 x1 y1 measured
            set bound [expr {2 * [$layer getSpacing]}]
            foreach second [lrange $members [expr {$index + 1}] end] {
                lassign $second other - ox0 oy0 ox1 oy1 other_measured
                if {$other eq $name || !($measured || $other_measured)} continue
                set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
                set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
                if {hypot($dx, $dy) < $bound} {
                    if {$measured} {
                        dict set close $name [list $x0 $y0 $x1 $y1] 1
                    }
                    if {$other_measured} {
                        dict set close $other [list $ox0 $oy0 $ox1 $oy1] 1
                    }
                }
            }
        }
    }
    dict for {name boxes} $close {
        dict lappend stray $name {*}[dict keys $boxes]
    }
    return $stray
}

# Trunks get the double width and spacing rule, leaves the default one. Run
# again after any step that may add cells to the tree.
proc apply_trunk_rule {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::trunk_rule] eq "NULL"} {
        create_ndr -name $::trunk_rule -width $::trunk_width -spacing $::trunk_spacing
    }
    set rule [$block findNonDefaultRule $::trunk_rule]
    lassign [clock_nets] trunks leaves
    foreach net $trunks {
        $net setNonDefaultRule $rule
    }
    foreach net $leaves {
        $net setNonDefaultRule NULL
    }
    puts "clock trunks: [llength $trunks] nets with $::trunk_rule, [llength $leaves] leaf nets"
    if {![llength $trunks]} {
        error "no clock trunk net found"
    }
    set ::trunk_net_names [lmap net $trunks {$net getName}]
    run_hook trunk_layers
}

# Mirrors each clock tree cell on a trunk net in x where that turns its input
# pin toward the driver of its input net and its output pin toward the loads
# of its output net. The input and output of one buffer lie a micron or two
# apart; where the input trunk arrives past the output pin, the router meets
# the input from met2 or tapers it near the output trunk. The footprint stays,
# so the placement stays legal. Returns the count of mirrored cells.
proc iterm_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0}
}

proc orient_trunk_cells {} {
    set block [ord::get_db_block]
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    set flipped 0
    set seen {}
    foreach name $::trunk_net_names {
        set net [$block findNet $name]
        set driver_x ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_x [iterm_x $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        if {$driver_x eq ""} continue
        foreach in [$net getITerms] {
            if {![$in isInputSignal] || ![tree_cell $in]} continue
            set inst [$in getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[$inst isFixed] || ![dict exists $mirror [$inst getOrient]]} continue
            set out ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set out $iterm
                }
            }
            if {$out eq ""} continue
            set loads {}
            foreach iterm [[$out getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [iterm_x $iterm]
                }
            }
            if {![llength $loads]} continue
            set load_x [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]
            set box [$inst getBBox]
            set axis [expr {[$box xMin] + [$box xMax]}]
            set in_x  [iterm_x $in]
            set out_x [iterm_x $out]
            set now    [expr {abs($in_x - $driver_x) + abs($out_x - $load_x)}]
            set turned [expr {abs($axis - $in_x - $driver_x) + abs($axis - $out_x - $load_x)}]
            if {$turned < $now - [$block getDefUnits]} {
                set location [$inst getLocation]
                $inst setOrient [dict get $mirror [$inst getOrient]]
                $inst setLocation [lindex $location 0] [lindex $location 1]
                incr flipped
            }
        }
    }
    puts "clock trunks: $flipped tree cells mirrored to face their driver and loads"
    return $flipped
}

# Count of the pieces in a stray_trunk_wires dictionary
proc stray_pieces {stray} {
    set count 0
    dict for {name boxes} $stray {
        incr count [llength $boxes]
    }
    return $count
}

# The tree cells with a pin on a net, nearest to a box first, at most count
proc nearest_tree_cells {net box count} {
    lassign $box x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isFixed]} continue
        set pin [$iterm getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - $cx) + abs(([$pin yMin] + [$pin yMax]) / 2.0 - $cy)}]
        lappend found [list $distance $inst]
    }
    lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}
}

# Moves one cell (mirrors it in x, shifts it by a count of sites, or moves it
# a row up or down), lets legalization move it alone, and routes its nets
# anew.
proc move_tree_cell {inst action} {
    set block [ord::get_db_block]
    set site_dbu [expr {round($::site_width * [$block getDefUnits])}]
    global_route -start_incremental
    if {$action eq "mirror"} {
        set mirror {R0 MY MY R0 MX R180 R180 MX}
        set location [$inst getLocation]
        $inst setOrient [dict get $mirror [$inst getOrient]]
        $inst setLocation [lindex $location 0] [lindex $location 1]
    } else {
        lassign [$inst getLocation] x y
        if {$action in {up down}} {
            set row_dbu [expr {round($::row_height * [$block getDefUnits])}]
            set flip {R0 MX MX R0 MY R180 R180 MY}
            $inst setOrient [dict get $flip [$inst getOrient]]
            $inst setLocation $x [expr {$action eq "up" ? $y + $row_dbu : $y - $row_dbu}]
        } else {
            $inst setLocation [expr {$x + $action * $site_dbu}] $y
        }
        set locked {}
        foreach other [$block getInsts] {
            if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
                $other setPlacementStatus LOCKED
                lappend locked $other
            }
        }
        detailed_placement
        foreach other $locked {
            $other setPlacementStatus PLACED
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::report_dir/trunk_repair_drc.rpt -verbose 0
}

# A trial that the router can take back, wires and all, through the hooks
# trial_begin and trial_end. Without them a move could not be taken back, so
# the flow stops.
proc trial_begin {} {
    if {![file exists $::env(FLOW_HOOKS)/trial_begin.tcl] || ![file exists $::env(FLOW_HOOKS)/trial_end.tcl]} {
        error "trunk repair: no trial hooks in $::env(FLOW_HOOKS)"
    }
    set ::trial_open 0
    run_hook trial_begin
    if {!$::trial_open} {
        error "trunk repair: the trial_begin hook opened no trial"
    }
}

proc trial_end {keep} {
    set ::trial_keep $keep
    run_hook trial_end
    if {$::trial_open} {
        error "trunk repair: the trial_end hook left the trial open"
    }
}

# Trunk repair on the routed design: for each trunk net with wire off the
# rule, the tree cells of that net nearest to its first bad piece are in turn
# mirrored or shifted a few sites, and their nets routed anew. A move stays
# only if the route is clean and the count of bad pieces falls; else it is
# taken back, wires and all. Returns the dictionary of stray wires left, and
# sets trunk_repair_log to the moves that stayed.
proc repair_trunks {rounds} {
    set block [ord::get_db_block]
    set stray [stray_trunk_wires]
    set log {}
    for {set round 1} {$round <= $rounds && [dict size $stray]} {incr round} {
        set gained 0
        foreach name [dict keys $stray] {
            if {![dict exists $stray $name]} continue
            set net   [$block findNet $name]
            set boxes [dict get $stray $name]
            set kept 0
            foreach inst [nearest_tree_cells $net [lindex $boxes 0] $::trunk_repair_cells] {
                foreach action $::trunk_repair_moves {
                    set before [stray_pieces $stray]
                    trial_begin
                    move_tree_cell $inst $action
                    set now [stray_trunk_wires]
                    set violations [detailed_route_num_drvs]
                    if {!$violations && [stray_pieces $now] < $before} {
                        trial_end 1
                        lappend log [list $round $name [$inst getName] $action $before [stray_pieces $now]]
                        puts "trunk repair: round $round, $name: [$inst getName] $action, bad pieces $before to [stray_pieces $now]"
                        set stray $now
                        set gained 1
                        set kept 1
                        break
                    }
                    trial_end 0
                    puts "trunk repair: round $round, $name: [$inst getName] $action taken back ($violations violations, [stray_pieces $now] bad pieces)"
                }
                if {$kept} break
            }
        }
        if {!$gained} break
    }
    set ::trunk_repair_log $log
    return $stray
}

# Cells whose npc layer breaks npc.2 against some neighbours keep a site free
# on each side. Clock buffers and gates keep two, so that trunk wires reach
# their pins from met3 within a few microns.
proc set_cell_padding {{npc 1} {clock ""}} {
    if {$clock eq ""} {
        set clock $::clock_cell_padding
    }
    set_placement_padding -masters $::npc_cells -left $npc -right $npc
    set clock_cells [get_lib_cells [concat [lmap name $::clock_buffers {string cat */ $name}] */sky130_fd_sc_hd__sdlclkp_*]]
    set_placement_padding -masters $clock_cells -left $clock -right $clock
}

# Rising-edge clock arrival at each SRAM clock pin against the mean of the
# registers of its clock, midway between early and late, at the slow corner
proc report_macro_clocks {file} {
    set out [open $file w]
    puts $out [format "%-44s %-9s %9s %9s %9s" "macro clock pin" clock "arrival" "registers" "offset"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
            foreach clock [all_clocks] {
                set name [get_name $clock]
                if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $name] $text -> early late]} continue
                set arrival [expr {($early + $late) / 2}]
                set mean [mean_clock_arrival $name slow]
                puts $out [format "%-44s %-9s %9.3f %9.3f %9.3f" [get_full_name $pin] $name $arrival $mean [expr {$arrival - $mean}]]
            }
        }
    }
    close $out
}

# Gcells over the adjusted capacity, one marker each in the congestion report
proc congestion_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Sign-off reads slew on nets that case analysis holds constant too, and
# repair skips them. The test controls are freed for this step alone, so the
# test_mode fanout to the clock gates gets its buffers.
proc repair_electrical {args} {
    foreach {port value} $::case_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -max_utilization $::max_utilization {*}$args
    foreach {port value} $::case_ports {
        set_case_analysis $value [get_ports $port]
    }
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold is repaired in both scenes. The setup margin keeps hold delay off paths
# within reach of the worst setup slack. Every cell that the repair adds or
# resizes is listed for the stage, for the report of hold-repair cells.
proc repair_hold {stage margin args} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_guard \
        -max_utilization $::max_utilization {*}$args
    set out [open $::report_dir/hold_cells_$stage.txt w]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            puts $out "added $name $master"
            incr added
        } elseif {[dict get $masters $name] ne $master} {
            puts $out "resized $name $master"
            incr resized
        }
    }
    close $out
    puts "hold repair: $added cells added, $resized resized"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Timing repair can take out the buffer behind an input port and hang a
# register on the port itself. Each such input gets a buffer back, because
# sign-off wants one between every switching port and its logic.
proc buffer_bare_inputs {} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [$master getName]]} continue
        }
        insert_buffer -buffer_cell $::port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr count
    }
    puts "port buffers: $count inputs buffered again"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# Each timing corner takes the kit's rules of its own RC corner. The stages
# time on the sign-off's extraction, run on a DEF of the database, because the
# router's own extractor read 5.3% more capacitance at ss on release 2.0 and
# put the ten worst setup paths 0.17 to 0.25 ns below sign-off (run 024). The
# files are kept for the stages and views that read them.
proc extract_corners {dir {corners {slow fast}}} {
    file mkdir $dir
    set def $dir/$::design_top.def
    write_def $def
    foreach corner $corners {
        exec env VIEW_DEF=$def VIEW_CORNER=$corner VIEW_SPEF=$dir/$::design_top.$corner.spef \
            {*}$::extract_command -threads $::env(THREADS) $::extract_script > $dir/extract_$corner.log 2>@1
    }
    file delete $def
    foreach corner $corners {
        read_spef -corner $corner $dir/$::design_top.$corner.spef
    }
}

# Tool-specific additions to a stage, kept apart from the flow.
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc report_stage {stage} {
    set file $::report_dir/$stage.rpt
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay min -scenes fast -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 50 -format end >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_summary $stage
}

# Cell count, area, utilization and slack of a stage, also kept as a table row
proc report_summary {stage {timed 1}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu2  [expr {double([$block getDefUnits]) ** 2}]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    set slacks {- - - - -}
    if {$timed} {
        set slacks [list \
            [format %.3f [worst_slack -max -scene slow]] [format %.2f [total_negative_slack -max -scene slow]] \
            [format %.3f [worst_slack -max -scene fast]] \
            [format %.3f [worst_slack -min -scene slow]] [format %.3f [worst_slack -min -scene fast]]]
    }
    set row [format "%-10s %8d %12.0f %8.1f %9s %9s %9s %9s %9s" $stage $cells $cell_area \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] {*}$slacks]
    set header [format "%-10s %8s %12s %8s %9s %9s %9s %9s %9s" stage cells "area um2" "util %" \
        "wns slow" "tns slow" "wns fast" "hold slow" "hold fast"]
    puts $header
    puts $row
    set file [open $::report_dir/${stage}_summary.rpt w]
    puts $file $header
    puts $file $row
    close $file
}

# Worst setup endpoints at the slow corner, counted by the units of their
# start and end points
proc report_units {stage {count 2000}} {
    set file [open $::report_dir/${stage}_units.rpt w]
    set paths [find_timing_paths -path_delay max -scene slow -group_path_count $count -endpoint_path_count 1]
    foreach path $paths {
        set slack [get_property $path slack]
        set from [regsub {\[\d+\]$} [lindex [split [get_full_name [get_property $path startpoint]] ./] 0] ""]
        set to   [regsub {\[\d+\]$} [lindex [split [get_full_name [get_property $path endpoint]] ./] 0] ""]
        set key "$from -> $to"
        if {![info exists worst($key)] || $slack < $worst($key)} {
            set worst($key) $slack
        }
        incr ends($key)
    }
    puts $file [format "%-40s %10s %10s" "start unit -> end unit" "endpoints" "worst ns"]
    foreach key [lsort -command {apply {{a b} {upvar worst worst; expr {$worst($a) < $worst($b) ? -1 : 1}}}} [array names worst]] {
        puts $file [format "%-40s %10d %10.3f" $key $ends($key) $worst($key)]
    }
    close $file
}
