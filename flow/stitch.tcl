# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_order.tcl

load_stage gplace

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

foreach clock {core_clk reg_clk} {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    if {![info exists flops($clock)]} {
        error "stitch: [$inst getName] is clocked from '$clock', not from a clock port"
    }
    lappend flops($clock) [scan_record $inst $clock $inverted]
}
puts "scan flops: core_clk [llength $flops(core_clk)], reg_clk [llength $flops(reg_clk)]"

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Core flops are cut into equal strips from west to east, one chain each.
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
