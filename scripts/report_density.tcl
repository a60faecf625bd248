# ==============================================================================
# report_density.tcl : cell density of the centre column by half
# ==============================================================================

set inputs [list TECH_LEF SC_LEF SRAM_LEFS DENSITY_DEF]
set files {}
foreach name $inputs {
    if {![info exists ::env($name)]} {
        error "report_density: $name is not set"
    }
    lappend files {*}$::env($name)
}
foreach file $files {
    if {![file readable $file]} {
        error "report_density: cannot read $file"
    }
    if {[string match *.def $file]} {
        read_def $file
    } else {
        read_lef $file
    }
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Centre column
# The column runs between the bank columns, so its edges are the innermost
# edges of the macros that stand against the core's west and east edges.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set x0 [$core xMin]
set x1 [$core xMax]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getBBox]
    set box [$inst getBBox]
    if {[string match *g_bank* [$inst getName]]} {
        if {[$box xMax] < $middle_x} {
            set x0 [expr {max($x0, [$box xMax])}]
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
        }
    }
}
if {$x0 >= $x1} {
    error "report_density: no centre column between the banks"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halves [list south [$core yMin] $middle_y north $middle_y [$core yMax]]

proc overlap {low0 high0 low1 high1} {
    expr {max(0, min($high0, $high1) - max($low0, $low1))}
}

# Free area of each half
foreach {half y0 y1} $halves {
    set free($half) [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macros {
        set free($half) [expr {$free($half) - double([overlap $x0 $x1 [$box xMin] [$box xMax]]) \
            * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
    }
    set area($half) 0.0
    set count($half) 0
}

# Logic cells, counted by the half that holds their centre
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} {
        incr skipped
        continue
    }
    if {![$inst isPlaced]} {
        error "report_density: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1} continue
    set half [expr {$y < $middle_y ? "south" : "north"}]
    set area($half) [expr {$area($half) + double([$master getWidth]) * [$master getHeight]}]
    incr count($half)
}

set scale [expr {double($dbu) * $dbu}]
puts [format "centre column: x %.1f to %.1f um, halves split at y %.1f um" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($middle_y) / $dbu}]]
foreach {half y0 y1} $halves {
    puts [format "density %-5s %6d cells %10.0f um2 of %10.0f um2 free, %5.1f%%" $half $count($half) \
        [expr {$area($half) / $scale}] [expr {$free($half) / $scale}] [expr {100 * $area($half) / $free($half)}]]
}
puts "density: $skipped fill, tap and other non-logic cells left out"
