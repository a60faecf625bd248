# ==============================================================================
# checks.tcl : constraint, macro and supply checks of a placed stage
# ==============================================================================

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "stitch"}]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

read_db $out_dir/$stage.odb
read_libraries

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An object that a pattern fails to match, or an exception left with nothing
# to act on, is a fault.
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
    if {![file exists $sdc]} {
        fault "$mode: no constraints at $sdc"
        continue
    }
    with_output_to_variable text { read_sdc -mode $mode $sdc }
    foreach line [split $text \n] {
        if {[regexp -nocase {not found|nothing|no match|empty|unknown|ignored|error} $line]} {
            fault "$mode: $line"
        }
    }
}
foreach mode {func shift} {
    define_scene $mode -mode $mode -liberty [scene_libraries slow]
}
set_mode func
read_layout_setup
estimate_parasitics -placement

with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $text] \n] {
    if {$line ne ""} {
        fault "func: $line"
    }
}

with_output_to_variable text { report_checks -unconstrained -format end -group_path_count 20 }
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\(unconstrained\)} $line -> pin]} {
        fault "func: unconstrained endpoint $pin"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[$block getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 50} {
    fault "expected 10 macros, found [expr {[llength $boxes] / 5}]"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 20} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} {
    fault "$unconnected supply pins are unconnected in all"
}

foreach net_name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fault "grid $net_name: $message"
    }
}

# Each SRAM ring must carry grid vias of both nets.
set vias {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $net_name [$box xMin] [$box yMin]
            }
        }
    }
}
foreach {name x0 y0 x1 y1} $boxes {
    foreach net_name [list $power_net $ground_net] {
        set found 0
        foreach {via_net x y} $vias {
            if {$via_net eq $net_name && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            fault "macro $name has no $net_name via to the grid"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set file [open $report_dir/checks_$stage.rpt w]
puts $file "checks of $stage: [llength $faults] faults"
foreach line $faults {
    puts $file $line
}
close $file
if {[llength $faults]} {
    error "checks: [llength $faults] faults in $stage"
}
puts "checks: $stage clean"
