# ==============================================================================
# cts.tcl : clock trees and repair of orw_engine
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_cell_padding
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock gates of register groups
# The tree builder puts a clock's upper levels, and the delay that balances
# its free branch against a gated one, beside the gate. Left at the edge of
# its registers by placement, the register clock's one gate drew 25 tree
# cells into 40 x 30 um, whose trunks left the rule in detailed route, so
# the outline may move each gate that clocks only registers to their centre.
set gates_moved 0
if {$centre_clock_gates} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set xs {}
                break
            }
            set box [$load getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr gates_moved
    }
    detailed_placement
}
puts "clock gates: $gates_moved moved to the centre of their registers"

# The tree builder takes the clock-path limit for the nets inside the tree,
# and routing on met3 and met4 around the straps added up to 0.09 ns to their
# slew. The limit is lowered for the build alone and read again after it.
set_max_transition -clock_path $clock_net_slew [all_clocks]

# The tree builder cannot connect a dont_touch flop, so the spare flops are
# freed for the build and held again after it.
set spare_flops [get_cells spare_*_sdfxtp_*]
unset_dont_touch $spare_flops

# The SRAM clock pins are sinks of the register tree, so they are balanced
# against the registers that launch into and capture from them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none
report_cts -out_file $report_dir/cts_tree.rpt
set_dont_touch $spare_flops

apply_trunk_rule

# Scan chains ordered again now that each flop's leaf is known, because a
# shift hop between two leaves needs hold repair for their skew.
if {$scan_order_by_leaf} {
    source [file dirname [info script]]/scan_order.tcl
    order_scan_chains_by_leaf
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which exists only
# now, so the constraints are read again.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set repair_design_args {}
set repair_timing_args {}
run_hook repair_design
run_hook repair_timing
repair_electrical {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization {*}$repair_timing_args
repair_hold cts $cts_hold_margin {*}$repair_timing_args
buffer_bare_inputs

detailed_placement
apply_trunk_rule
orient_trunk_cells
check_placement -verbose

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
save_stage cts
report_stage cts
report_units cts
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 3 >> $report_dir/cts.rpt
}
report_macro_clocks $report_dir/cts_macro_clocks.rpt
