# ==============================================================================
# check_views_model.tcl : Liberty model of a corner against flat timing
# ==============================================================================

# ------------------------------------------------------------------------------
# Tolerances, in ns
# ------------------------------------------------------------------------------

# Against flat timing on the same netlist, SPEF and grade, the model may only
# lose what interpolation in its tables and the derating of its output arcs
# by one ratio cost.
set model_tolerance 0.020

# Against sign-off, the margins of the flat check of the views, which the
# router's extraction sets
set optimism_tolerance  0.070
set pessimism_tolerance 0.200

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] check_report.tcl]

foreach name {MODEL_LIB CELL_LIB VIEW_NETLIST VIEW_SDC FLAT_FIGURES VIEW_CORNER DESIGN_TOP WORK_DIR FIGURES} {
    if {![info exists ::env($name)]} {
        item 0 inputs/$name "not set"
        finish
    }
}
set corner $::env(VIEW_CORNER)
foreach file [list $::env(MODEL_LIB) $::env(CELL_LIB) $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(FLAT_FIGURES)] {
    if {![file readable $file]} {
        item 0 inputs/$corner "cannot read $file"
        finish
    }
}
file mkdir $::env(WORK_DIR)

# Flat figures of the same corner: port paths against sign-off, each port's
# worst setup and hold, and the reference pin arrivals
set flat_ports {}
set flat_worst {}
set reference {}
set in [open $::env(FLAT_FIGURES)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        port {
            lassign $fields kind mode name port views signoff endpoint
            dict set flat_ports $port [list $views $signoff $endpoint]
        }
        port_worst {
            lassign $fields kind mode name port side slack endpoint
            dict set flat_worst $port $side [list $slack $endpoint]
        }
        reference {
            lassign $fields kind mode name clock early late pin
            dict set reference $clock [list $early $late]
        }
    }
}
close $in
if {![dict size $flat_ports] || ![dict size $reference]} {
    item 0 inputs/$corner "no port or reference figures in $::env(FLAT_FIGURES)"
    finish
}

# Budgets, clocks, uncertainty, port driver and load from the hand-off SDC
set in [open $::env(VIEW_SDC)]
set sdc [read $in]
close $in
set commands [split [string map [list "\\\n" " "] $sdc] \n]
set periods {}
set budgets {}
set uncertainty {}
set driving_cell ""
set port_load ""
foreach command $commands {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $command -> clock period]} {
        dict set periods $clock $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)} $command -> check value clock]} {
        dict set uncertainty $clock $check $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{([^\}]+)\}\]$} $command -> direction value clock side port]} {
        dict set budgets $port $side [list $direction $value $clock]
    } elseif {$driving_cell eq "" && [regexp {^set_driving_cell (-lib_cell \S+ -pin \S+)} $command -> driving_cell]} {
    } elseif {$port_load eq "" && [regexp {^set_load -pin_load (\S+)} $command -> port_load]} {
    }
}
if {![dict size $periods] || ![dict size $budgets] || $driving_cell eq "" || $port_load eq ""} {
    item 0 inputs/sdc "cannot read clocks, budgets, driver or load from $::env(VIEW_SDC)"
    finish
}

# ------------------------------------------------------------------------------
# Top with the block as one cell
# ------------------------------------------------------------------------------

# The ports of the routed netlist, as the chip top sees them
set in [open $::env(VIEW_NETLIST)]
set netlist [read $in]
close $in
set declarations {}
set connections {}
foreach {match direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);} $netlist] {
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$name in {VPWR VGND}} continue
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
}
set top_file $::env(WORK_DIR)/model_top.v
set out [open $top_file w]
puts $out "module model_top ([join [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}] {, }]);"
puts $out [join $declarations \n]
puts $out "  $::env(DESIGN_TOP) u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_liberty $::env(CELL_LIB)
read_liberty $::env(MODEL_LIB)
read_verilog $top_file
link_design model_top

# The budget counts from the reference pin, whose late arrival the timer takes
# for setup and early one for hold, at inputs and outputs alike. The clock
# port's driver stays, since the model leaves it to the top.
dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $clock]
    set_clock_uncertainty -hold  [dict get $uncertainty $clock hold]  [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell {*}$driving_cell [all_inputs]
set_load $port_load [all_outputs]

set ports [dict keys $flat_ports]
foreach port $ports {
    foreach side {max min} {
        if {![dict exists $budgets $port $side]} {
            item 0 model/$corner/$port "no $side budget for $port in the SDC"
            continue
        }
        lassign [dict get $budgets $port $side] direction value clock
        lassign [dict get $reference $clock] early late
        if {$direction eq "input"} {
            set delay [expr {$value + ($side eq "max" ? $late : $early)}]
            set_input_delay $delay -$side -clock [get_clocks $clock] [get_ports $port]
        } else {
            set delay [expr {$value - ($side eq "max" ? $late : $early)}]
            set_output_delay $delay -$side -clock [get_clocks $clock] [get_ports $port]
        }
    }
}

# ------------------------------------------------------------------------------
# Model against flat timing and sign-off
# ------------------------------------------------------------------------------

proc model_slack {port side} {
    set option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set figures [open $::env(FIGURES) w]
puts $figures "# figure\tcorner\tport\tcheck\tmodel\tflat\tsignoff"
foreach port $ports {
    lassign [dict get $flat_ports $port] path signoff endpoint
    foreach side {max min} check {setup hold} {
        set model [model_slack $port $side]
        if {$model eq "" || ![dict exists $flat_worst $port $side]} {
            item 0 model/$corner/$check/$port "no timed path"
            continue
        }
        set flat [lindex [dict get $flat_worst $port $side] 0]
        set delta [expr {$model - $flat}]
        item [expr {abs($delta) <= $model_tolerance}] model/$corner/$check/$port \
            [format "model %.4f, flat %.4f, %+.4f ns" $model $flat $delta]

        # Sign-off lists setup by endpoint, so the model's worst over the
        # port stands against sign-off's path where flat timing finds the
        # same worst path.
        set shown "-"
        if {$side eq "max"} {
            set shown [format %.4f $signoff]
            set worst_end [lindex [dict get $flat_worst $port max] 1]
            if {$worst_end eq $endpoint} {
                set delta [expr {$model - $signoff}]
                item [expr {$delta <= $optimism_tolerance && -$delta <= $pessimism_tolerance}] model/$corner/signoff/$port \
                    [format "model %.4f, sign-off %.4f, %+.4f ns" $model $signoff $delta]
            } else {
                set delta [expr {$model - $signoff}]
                item [expr {$delta <= $optimism_tolerance}] model/$corner/signoff/$port \
                    [format "model %.4f, sign-off %.4f on %s, %+.4f ns, worst here on %s" $model $signoff $endpoint $delta $worst_end]
            }
        }
        puts $figures "model\t$corner\t$port\t$check\t[format %.4f $model]\t[format %.4f $flat]\t$shown"
    }
}
close $figures

finish
