# ==============================================================================
# ir_drop.tcl : static IR drop of both supply nets
# ==============================================================================

set script_name ir_drop
foreach name {IR_ODB IR_POWER IR_VOLTS IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}
foreach file [list $::env(IR_ODB) $::env(IR_POWER)] {
    if {![file readable $file]} {
        error "$script_name: cannot read $file"
    }
}
file mkdir $::env(IR_OUT)

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# The technology LEF has no resistance for the cuts.
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The flow makes a pin of each met5 strap end on the west and east edges, and
# the solver takes a net's pins as its sources, so the grid is fed there.
set supplies {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER {
            set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
            lappend supplies [$net getName]
        }
        GROUND {
            set_pdnsim_net_voltage -net [$net getName] -voltage 0
            lappend supplies [$net getName]
        }
    }
}
foreach name $supplies {
    set pins 0
    foreach bterm [[$block findNet $name] getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
        error "$script_name: supply net $name has no pins to feed it"
    }
    puts "ir_drop: $name fed over $pins pins"
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set watts [dict create]
set in [open $::env(IR_POWER)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
        error "$script_name: unreadable line in $::env(IR_POWER): $line"
    }
    dict set watts {*}$fields
}
close $in

set matched 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        set total [expr {$total + [dict get $watts $name]}]
        incr matched
    }
}
if {$matched != [dict size $watts]} {
    error "$script_name: $matched of [dict size $watts] instances of $::env(IR_POWER) found in the layout"
}
puts [format "ir_drop: %d instances, %.3f mW" $matched [expr {$total * 1e3}]]

# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

foreach name {VPWR VGND} {
    analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv
}
