# ==============================================================================
# power_session.tcl : power of each instance at one corner
# ==============================================================================

set script_name power_session
foreach name {POWER_RUN POWER_LIB POWER_SPEF POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}
set run $::env(POWER_RUN)
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
set inputs [concat $::env(POWER_LIB) $macro_libs $::env(POWER_SPEF) \
    $run/layout/final.odb $run/power/ports.sdc $run/activity/activity.tcl]
foreach file $inputs {
    if {![file readable $file]} {
        error "$script_name: cannot read $file"
    }
}
if {![llength $macro_libs]} {
    error "$script_name: no SRAM Liberty in $run/power"
}
file mkdir $::env(POWER_OUT)

# ------------------------------------------------------------------------------
# Design, parasitics, port loads and workload activity
# ------------------------------------------------------------------------------

# The SRAM views are those that the sign-off's power run read, the typical
# view at every corner, because the kit has no other view of these masters.
read_liberty $::env(POWER_LIB)
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $run/layout/final.odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The activity file keeps its table in the namespace so.
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# ------------------------------------------------------------------------------
# Cell facts
# ------------------------------------------------------------------------------

set master_type [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_type [$master getName] [$master getType]
    }
}

# Kind of each library cell, and its clock pins
proc cell_facts {cell} {
    global facts master_type
    if {[dict exists $facts $cell]} {
        return [dict get $facts $cell]
    }
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    set clocks {}
    set register 0
    set kind logic
    if {$lib_cell ne ""} {
        foreach pin [get_lib_pins -quiet */$cell/*] {
            if {[get_property $pin is_register_clock]} {
                set register 1
            }
            if {[get_property $pin is_clock]} {
                lappend clocks [get_property $pin name]
            }
        }
        if {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } elseif {$register} {
            set kind register
        } elseif {[llength $clocks]} {
            set kind clock_gate
        }
    }
    set type [expr {[dict exists $master_type $cell] ? [dict get $master_type $cell] : "NONE"}]
    if {$type eq "BLOCK"} {
        set kind macro
    } elseif {$type ne "CORE"} {
        set kind physical
    }
    dict set facts $cell [list $kind [lsort $clocks]]
    return [list $kind [lsort $clocks]]
}
set facts [dict create]

# ------------------------------------------------------------------------------
# Power with the full workload
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
set power [dict create]
foreach inst $instances {
    dict set power [plain $inst] [sta::instance_power $inst $scene]
}

# ------------------------------------------------------------------------------
# Clock-pin share of registers and port shares of the SRAMs
# ------------------------------------------------------------------------------

# Pins set to no transitions, their duty kept. Every change of activity makes
# the timer propagate activity anew at the next power query, so the duties are
# read first and the pins set together. The workload's activity file is read
# again to restore them.
proc quiet {pins} {
    set duties [lmap pin $pins { lindex [get_property $pin activity] 1 }]
    foreach pin $pins duty $duties {
        sta::set_power_pin_activity $pin 0.0 $duty
    }
}
proc restore_activity {} {
    source $::run/activity/activity.tcl
}

# Registers keep only their clock pins toggling, and each SRAM one port clock.
set registers {}
set macros {}
set pins {}
foreach inst $instances {
    lassign [cell_facts [get_property $inst ref_name]] kind clocks
    if {$kind eq "register"} {
        lappend registers $inst
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni $clocks} {
                lappend pins $pin
            }
        }
    } elseif {$kind eq "macro"} {
        if {[llength $clocks] != 2} {
            error "$script_name: [plain $inst] has clock pins {$clocks}, two expected"
        }
        lappend macros $inst
        lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == [lindex $clocks 1]"]
    }
}
quiet $pins
set clock_share [dict create]
foreach inst [concat $registers $macros] {
    dict set clock_share [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}
restore_activity

set pins {}
foreach inst $macros {
    set clocks [lindex [cell_facts [get_property $inst ref_name]] 1]
    lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == [lindex $clocks 0]"]
}
quiet $pins
set second_port [dict create]
foreach inst $macros {
    dict set second_port [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}
restore_activity

# The restored activity must give the first figures again.
foreach inst [concat $registers $macros] {
    set again [lindex [sta::instance_power $inst $scene] 0]
    set first [lindex [dict get $power [plain $inst]] 0]
    if {abs($again - $first) > 1e-9 * abs($first)} {
        error "$script_name: activity of [plain $inst] not restored ($again W against $first W)"
    }
}

# ------------------------------------------------------------------------------
# Instance table
# ------------------------------------------------------------------------------

# clock_pins lists the cell's clock pins. clock_w is the internal power of a
# register with its clock pin alone toggling, or of an SRAM with its first
# port clock alone, and port_w that of an SRAM with its second port clock.
set out [open $::env(POWER_OUT)/instances.tsv w]
puts $out "instance\tcell\tkind\tclock_pins\tinternal_w\tswitching_w\tleakage_w\tclock_w\tport_w"
foreach inst $instances {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    lassign [dict get $power $name] internal switching leakage
    set clock [expr {[dict exists $clock_share $name] ? [dict get $clock_share $name] : 0.0}]
    set port [expr {[dict exists $second_port $name] ? [dict get $second_port $name] : 0.0}]
    lassign [cell_facts $cell] kind clocks
    puts $out [join [list $name $cell $kind [join $clocks ,] $internal $switching $leakage $clock $port] \t]
}
close $out

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

# Each pin of a signal net, with its direction; a port has no instance.
set out [open $::env(POWER_OUT)/pins.tsv w]
puts $out "net\tinstance\tpin\tdirection"
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    foreach iterm [$net getITerms] {
        puts $out [join [list $name [string map {\\ {}} [[$iterm getInst] getName]] \
            [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
        puts $out [join [list $name - [$bterm getName] [$bterm getIoType]] \t]
    }
}
close $out

puts "power_session: [llength $instances] instances, [llength $registers] registers, [llength $macros] SRAMs"
