# ==============================================================================
# scan.tcl : swap flip-flops for mux-D scan flip-flops
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]

# Each flop takes the scan twin of its own size, or the nearest size there is.
proc scan_master {name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> kind size]} {
        return ""
    }
    foreach candidate [list $size 1 2 4] {
        set master [$::db findMaster sky130_fd_sc_hd__s${kind}_$candidate]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "scan: no scan flop for $name"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The instance is rebuilt under its own name with the same nets. Its scan
# input takes its own output until the chains are stitched after placement.
set count 0
foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq ""} continue

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        $q connect $net
    }
    [$inst findITerm SCD] connect [$q getNet]
    [$inst findITerm SCE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr count
}
puts "scan: $count flip-flops swapped"
if {$count == 0} {
    error "scan: no flip-flop found"
}

global_connect
save_stage scan
