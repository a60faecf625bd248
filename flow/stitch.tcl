# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage gplace

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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

foreach clock {core_clk reg_clk} {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {![info exists flops($clock)]} {
        error "stitch: [$inst getName] is clocked from '$clock', not from a clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y $inverted [safe_end $inst $clock]]
}
puts "scan flops: core_clk [llength $flops(core_clk)], reg_clk [llength $flops(reg_clk)]"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Core flops are cut into equal strips from west to east, one chain each. A
# chain runs south through the west half of its strip and back north through
# the east half, so it starts and ends near the scan pins on the north edge.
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
        error "stitch: a chain has no safe end"
    }
    set last [lindex $members end]
    lset members end [lindex $members $i]
    lset members $i $last
    return $members
}

set core_chains 7
set sorted [lsort -integer -index 1 $flops(core_clk)]
set total  [llength $sorted]
set start  0
for {set k 0} {$k < $core_chains} {incr k} {
    set end [expr {($k + 1) * $total / $core_chains}]
    set chain($k) [finish_chain [order_strip [lrange $sorted $start [expr {$end - 1}]]]]
    set start $end
}
set chain(7) [finish_chain [order_strip $flops(reg_clk)]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

for {set k 0} {$k < 8} {incr k} {
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach member $chain($k) {
        set inst [lindex $member 0]
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output port loses its tie and is driven by a buffer from the last flop.
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set source [driver $port_net]
    if {$source ne "" && [string match *buf* [[[$source getInst] getMaster] getName]]} {
        set input [[$source getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$source ne ""} {
            $source disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $buffer setLocation {*}[lrange [lindex $chain($k) end] 1 2]
        $buffer setPlacementStatus PLACED
    }
    puts "chain $k: [llength $chain($k)] flops, ends on [[lindex $chain($k) end 0] getName]"
}

# Ties left without a load go.
foreach inst [$block getInsts] {
    if {![string match *conb* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        puts "removed tie [$inst getName]"
        odb::dbInst_destroy $inst
    }
}

global_connect
estimate_parasitics -placement
save_stage stitch
report_stage stitch
