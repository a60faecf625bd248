# ==============================================================================
# scan_order.tcl : scan chain tracing and order by clock-tree leaf
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

proc driver {net} {
    lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
}

# Walk back from a clock pin through buffers, inverters and clock gates to the
# clock port. Returns the port name and whether the edge is inverted.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set source [driver $net]
        if {$source eq ""} {
            return {}
        }
        set cell [[[$source getInst] getMaster] getName]
        switch -regexp -- $cell {
            {__(clk)?inv_} { set inverted [expr {!$inverted}]; set pin A }
            {__(clk)?buf_} { set pin A }
            {__s?dlclkp_}  { set pin CLK }
            default        { return {} }
        }
        set net [[[$source getInst] findITerm $pin] getNet]
    }
    return {}
}

# The cell that drives a pin, through buffers, inverters and delay cells.
# Placement repair puts buffers between the stages of a synchronizer.
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A chain must not end on a flop whose data comes from a port, a tie or a flop
# of the other clock, nor on one whose reset comes straight from a port. That
# is how the first stage of a synchronizer looks. The flop after such a stage
# is no end either.
proc safe_end {inst clock {depth 1}} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [data_source $iterm] eq ""} {
            return 0
        }
    }
    set source [data_source [$inst findITerm D]]
    if {$source eq "" || [string match *conb* [[$source getMaster] getName]]} {
        return 0
    }
    if {[$source findITerm SCD] ne "NULL"} {
        if {[lindex [clock_source [$source findITerm CLK]] 0] ne $clock} {
            return 0
        }
        if {$depth > 0} {
            return [safe_end $source $clock [expr {$depth - 1}]]
        }
    }
    return 1
}

# Instance, location, clock edge and whether the flop may end a chain
proc scan_record {inst clock inverted} {
    lassign [$inst getLocation] x y
    list $inst $x $y $inverted [safe_end $inst $clock]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A strip is run south through its west half and back north through its east
# half, so its chain starts and ends near the scan pins on the north edge.
# Records are flops or leaf groups, with x and y at indices 1 and 2.
proc order_strip {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 2 [lrange $members $half end]]
    return [concat $down $up]
}

# Falling-edge flops come first, and the last flop must be a safe end.
proc finish_chain {members} {
    set falling [lsearch -all -inline -index 3 $members 1]
    set rising  [lsearch -all -inline -index 3 $members 0]
    set members [concat $falling $rising]
    for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        if {[lindex $members $i 4]} break
    }
    if {$i < 0} {
        error "scan chain with no safe end"
    }
    set last [lindex $members end]
    lset members end [lindex $members $i]
    lset members $i $last
    return $members
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Scan pins and scan_out ports that a net reaches through buffers and pairs of
# inverters, which placement repair adds on busy flop outputs. Each comes as
# {kind object entry}, where entry is the load pin on the given net that leads
# to it.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0 ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted entry
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm $entry]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst  [$iterm getInst]
            set first [expr {$entry eq "" ? $iterm : $entry}]
            set pin   [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                if {$inverted} {
                    error "scan order: [$inst getName] takes its scan data inverted"
                }
                lappend found [list flop $inst $first]
                continue
            }
            set master [[$inst getMaster] getName]
            if {$pin ne "A" || ![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} continue
            set flip [regexp {__(clk)?inv|__bufinv} $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}] $first]
                }
            }
        }
    }
    return $found
}

# The flops of chain k from scan_in to scan_out, and the load pin on the last
# flop's output that leads to scan_out
proc trace_chain {k} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set members {}
    set seen {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan order: chain $k splits or stops after [llength $members] flops ([llength $loads] scan loads)"
        }
        lassign [lindex $loads 0] kind object entry
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$k\]"} {
                error "scan order: chain $k ends on [$object getName]"
            }
            return [list $members $entry]
        }
        if {[dict exists $seen $object]} {
            error "scan order: chain $k loops at [$object getName]"
        }
        dict set seen $object 1
        lappend members $object
        set net [[$object findITerm Q] getNet]
    }
}

# Hops of a chain, those whose two flops hang on one clock-tree leaf, and
# their length from flop to flop in um
proc leaf_hops {members} {
    set same 0
    set length 0
    set previous ""
    foreach inst $members {
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            if {$leaf eq $previous} {
                incr same
            }
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous   $leaf
        set previous_x $x
        set previous_y $y
    }
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {max([llength $members] - 1, 0)}] $same [expr {round($length / double($dbu))}]
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

# A hop between two leaf groups may also cost so much for each tree level
# that their clocks do not share (tree_weight, in DEF units)
set tree_weight 0
set leaf_paths  [dict create]

proc distance {a b} {
    set length [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    if {$::tree_weight} {
        set length [expr {$length + $::tree_weight * [levels_apart [lindex $a 0 0] [lindex $b 0 0]]}]
    }
    return $length
}

# Clock nets from the root down to a leaf net
proc tree_path {net} {
    set path [list [$net getName]]
    for {set depth 0} {$depth < 64 && ![llength [$net getBTerms]]} {incr depth} {
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        set input [$inst findITerm [expr {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

# Tree levels that two leaves do not share. Hold at the fast corner sees the
# variation of every such level as skew, so a scan hop between leaves that
# part near the root needs delay, where one between sibling leaves does not.
proc levels_apart {leaf other} {
    if {![dict exists $::leaf_paths $leaf] || ![dict exists $::leaf_paths $other]} {
        return 0
    }
    set path  [dict get $::leaf_paths $leaf]
    set other [dict get $::leaf_paths $other]
    set shared 0
    foreach one $path two $other {
        if {$one ne $two} break
        incr shared
    }
    expr {[llength $path] + [llength $other] - 2 * $shared}
}

# Points in the order of nearest neighbours from start
proc nearest_path {points start} {
    set path {}
    set here $start
    while {[llength $points]} {
        set best 0
        set best_distance [distance $here [lindex $points 0]]
        for {set i 1} {$i < [llength $points]} {incr i} {
            set d [distance $here [lindex $points $i]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set here [lindex $points $best]
        lappend path $here
        set points [lreplace $points $best $best]
    }
    return $path
}

# Shortens a path from start to end by reversing pieces of it (2-opt). With no
# end the path may finish anywhere.
proc shorten_path {path start end} {
    set n [llength $path]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $n - 1} {incr i} {
            set before [expr {$i == 0 ? $start : [lindex $path [expr {$i - 1}]]}]
            for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
                set after [expr {$j == $n - 1 ? $end : [lindex $path [expr {$j + 1}]]}]
                set first [lindex $path $i]
                set last  [lindex $path $j]
                set now   [distance $before $first]
                set turned [distance $before $last]
                if {$after ne ""} {
                    set now    [expr {$now + [distance $last $after]}]
                    set turned [expr {$turned + [distance $first $after]}]
                }
                if {$turned < $now} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $path
}

# Flop records by leaf and clock edge, each group as {key x y records} at the
# mean location of its flops
proc leaf_groups {records} {
    set groups [dict create]
    foreach record $records {
        set inst [lindex $record 0]
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend groups [list [$leaf getName] [lindex $record 3]] $record
        if {$::tree_weight && ![dict exists $::leaf_paths [$leaf getName]]} {
            dict set ::leaf_paths [$leaf getName] [tree_path $leaf]
        }
    }
    set result {}
    dict for {key members} $groups {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend result [list $key [expr {round($x / $count)}] [expr {round($y / $count)}] $members]
    }
    return $result
}

# A chain from start to end through its leaf groups, falling-edge groups
# first. The groups follow a strip loop shortened by 2-opt, and the flops of
# each group a short path toward the next group.
proc order_by_leaf {records start end} {
    set groups  [leaf_groups $records]
    set falling [lsearch -all -inline -index {0 1} $groups 1]
    set rising  [lsearch -all -inline -index {0 1} $groups 0]
    set tour {}
    set here $start
    if {[llength $falling]} {
        set part_end [expr {[llength $rising] ? {} : $end}]
        set tour [shorten_path [order_strip $falling] $here $part_end]
        set here [lindex $tour end]
    }
    if {[llength $rising]} {
        lappend tour {*}[shorten_path [order_strip $rising] $here $end]
    }
    set chain {}
    set here $start
    for {set g 0} {$g < [llength $tour]} {incr g} {
        set next [expr {$g + 1 < [llength $tour] ? [lindex $tour [expr {$g + 1}]] : $end}]
        set path [shorten_path [nearest_path [lindex $tour $g 3] $here] $here $next]
        lappend chain {*}$path
        set here [lindex $path end]
    }
    return [finish_chain $chain]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Buffers and inverters left without a load go, back to the first cell that
# still drives something. Returns the count removed.
proc drop_unloaded {name} {
    set net [[ord::get_db_block] findNet $name]
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} break
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The driver of every input pin but the scan data pins and the inputs of the
# scan_out port buffers, by instance and pin name, so that a new order is
# seen to leave the function alone.
proc functional_drivers {} {
    set drivers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_only 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach bterm [[$iterm getNet] getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        set scan_only 1
                    }
                }
            }
        }
        if {$scan_only} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set net [$iterm getNet]
            set source ""
            if {$net ne "NULL"} {
                set port [lindex [$net getBTerms] 0]
                if {$port ne ""} {
                    set source [$port getName]
                } else {
                    set output [driver $net]
                    if {$output ne ""} {
                        set source "[[$output getInst] getName]/[[$output getMTerm] getName]"
                    }
                }
            }
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" $source
        }
    }
    return $drivers
}

proc check_functional_drivers {before} {
    set after [functional_drivers]
    set changed {}
    dict for {pin source} $after {
        if {![dict exists $before $pin] || [dict get $before $pin] ne $source} {
            lappend changed $pin
        }
    }
    if {[llength $changed]} {
        error "scan order: [llength $changed] functional input pins changed driver, such as [lrange $changed 0 4]"
    }
    puts "scan order: [dict size $after] functional input pins keep their drivers"
}

# The chains as connected now against their flops before (chain number to
# list of flops) and as planned. Each chain must hold the planned flops, as
# many as before and all on its clock of before, with falling-edge flops
# first and a safe end, and each clock's chains the same flops as before.
# Prints the hops by chain and stops the stage on any fault.
proc check_scan_chains {before planned} {
    set totals {0 0 0 0 0}
    foreach k [lsort -integer [dict keys $before]] {
        set old [dict get $before $k]
        lassign [trace_chain $k] traced
        set clock [lindex [clock_source [[lindex $old 0] findITerm CLK]] 0]
        if {[lsort $traced] ne [lsort [dict get $planned $k]]} {
            error "scan order: chain $k holds [llength $traced] flops, not the [llength [dict get $planned $k]] planned"
        }
        if {[llength $traced] != [llength $old]} {
            error "scan order: chain $k went from [llength $old] to [llength $traced] flops"
        }
        set edges {}
        foreach inst $traced {
            lassign [clock_source [$inst findITerm CLK]] source inverted
            if {$source ne $clock} {
                error "scan order: [$inst getName] on chain $k is clocked from '$source', not from $clock"
            }
            lappend edges $inverted
        }
        set first_rising [lsearch -exact $edges 0]
        if {$first_rising >= 0 && [lsearch -exact [lrange $edges $first_rising end] 1] >= 0} {
            error "scan order: chain $k has a falling-edge flop after a rising-edge one"
        }
        set last [lindex $traced end]
        if {![safe_end $last $clock]} {
            error "scan order: chain $k ends on [$last getName], which is no safe end"
        }
        dict lappend flops_before $clock {*}$old
        dict lappend flops_after $clock {*}$traced

        lassign [leaf_hops $old] hops same_before length_before
        lassign [leaf_hops $traced] hops same_after length_after
        puts "scan order: chain $k on $clock, [llength $traced] flops, $hops hops, on one leaf $same_before before, $same_after after, hop length $length_before um before, $length_after um after"
        set totals [lmap total $totals value [list $hops $same_before $same_after $length_before $length_after] {
            expr {$total + $value}
        }]
    }
    dict for {clock old} $flops_before {
        if {[lsort $old] ne [lsort [dict get $flops_after $clock]]} {
            error "scan order: the chains of $clock no longer hold the same flops"
        }
    }
    lassign $totals hops same_before same_after length_before length_after
    puts "scan order: all chains, $hops hops, on one leaf $same_before before, $same_after after, hop length $length_before um before, $length_after um after"
}

# ------------------------------------------------------------------------------
# Chains by leaf
# ------------------------------------------------------------------------------

proc order_scan_chains_by_leaf {} {
    set block [ord::get_db_block]
    set chains 8
    set ::tree_weight [expr {round($::scan_tree_weight * [$block getDefUnits])}]

    # Chains as stitched
    for {set k 0} {$k < $chains} {incr k} {
        lassign [trace_chain $k] before($k) scan_out_entry($k)
        set scan_in_net($k) [[[lindex $before($k) 0] findITerm SCD] getNet]
        set clock($k) ""
        foreach inst $before($k) {
            lassign [clock_source [$inst findITerm CLK]] source inverted
            if {$clock($k) eq ""} {
                set clock($k) $source
            } elseif {$source ne $clock($k)} {
                error "scan order: chain $k holds flops of $clock($k) and of '$source'"
            }
            lappend records($source) [scan_record $inst $source $inverted]
            dict set predecessor $inst [expr {$inst eq [lindex $before($k) 0] ? "scan_in $k" : $previous}]
            set previous $inst
        }
        if {$scan_out_entry($k) eq ""} {
            error "scan order: scan_out\[$k\] hangs on a flop output"
        }
        lappend clock_chains($clock($k)) $k
    }

    # Each clock's flops are cut into strips of equal count, west to east, by
    # leaf groups. A group across a cut is split by x.
    foreach source [array names clock_chains] {
        set groups [lsort -integer -index 1 [leaf_groups $records($source)]]
        set sorted {}
        foreach group $groups {
            lappend sorted {*}[lsort -integer -index 1 [lindex $group 3]]
        }
        set total [llength $sorted]
        set count [llength $clock_chains($source)]
        set start 0
        for {set slice 0} {$slice < $count} {incr slice} {
            set k   [lindex $clock_chains($source) $slice]
            set end [expr {($slice + 1) * $total / $count}]
            set in_box  [[$block findBTerm "scan_in\[$k\]"] getBBox]
            set out_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
            set in_pin  [list scan_in [expr {([$in_box xMin] + [$in_box xMax]) / 2}] [$in_box yMin]]
            set out_pin [list scan_out [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [$out_box yMin]]
            set after($k) [lmap record [order_by_leaf [lrange $sorted $start [expr {$end - 1}]] $in_pin $out_pin] {
                lindex $record 0
            }]
            set start $end
        }
    }

    # Only scan pins whose predecessor changed are moved
    set functional [functional_drivers]
    set moved 0
    set changed_nets {}
    for {set k 0} {$k < $chains} {incr k} {
        set previous "scan_in $k"
        set source_net $scan_in_net($k)
        foreach inst $after($k) {
            if {[dict get $predecessor $inst] ne $previous} {
                set scd [$inst findITerm SCD]
                lappend changed_nets [[$scd getNet] getName]
                $scd disconnect
                $scd connect $source_net
                incr moved
            }
            set previous $inst
            set source_net [[$inst findITerm Q] getNet]
        }
        # The port's own buffer takes the new last flop. The pin that leads
        # to it on the old last flop's output may be a repeater that also
        # drives logic, so it stays.
        if {[lindex $after($k) end] ne [lindex $before($k) end]} {
            set port_driver [driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
            if {$port_driver eq "" || ![regexp {__buf_} [[[$port_driver getInst] getMaster] getName]]} {
                error "scan order: scan_out\[$k\] is not driven by a buffer"
            }
            set port_input [[$port_driver getInst] findITerm A]
            lappend changed_nets [[$port_input getNet] getName]
            $port_input disconnect
            $port_input connect $source_net
            incr moved
        }
    }
    set removed 0
    foreach net [lsort -unique $changed_nets] {
        incr removed [drop_unloaded $net]
    }
    puts "scan order: $moved scan pins moved, $removed buffers and inverters without load removed"

    check_scan_chains [array get before] [array get after]
    check_functional_drivers $functional
}
