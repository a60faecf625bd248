# ==============================================================================
# eco1_edit.tcl : release 1.1 gates on spare cells of the 1.0 layout
# ==============================================================================

source [file dirname [info script]]/common.tcl

set clock_tree_built 1
load_stage eco
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set eco_dir $out_dir/eco1
file mkdir $eco_dir

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

# The one input pin that a net feeds
proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "eco1: [$net getName] feeds [llength $loads] pins, one expected"
    }
    return [lindex $loads 0]
}

# Centre of a list of instances, in database units
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Spare groups by number, each with its cells
proc spare_groups {} {
    set groups {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

# The spare group nearest to the centre of a cone
proc nearest_group {groups cone} {
    lassign [centre $cone] cx cy
    set best ""
    foreach {group insts} $groups {
        lassign [centre $insts] gx gy
        set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each signal net as the sorted names of its pins, to find the nets that the
# edits touched
proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            set pins [lmap bterm [$net getBTerms] {$bterm getName}]
            foreach iterm [$net getITerms] {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set signatures [$net getName] [lsort $pins]
        }
    }
    return $signatures
}

# One gate on the next unused spare of its kind in a group. The inputs come
# off the group's tie nets, and the output drives a new net.
set used_spares {}
proc spare_gate {group kind output inputs} {
    global used_spares
    set names {}
    foreach inst [dict get $::groups $group] {
        lappend names [$inst getName]
    }
    set spare ""
    foreach name [lsort -dictionary $names] {
        if {[string match "spare_${group}_${kind}_*" $name] && $name ni $used_spares} {
            set spare [find_inst $name]
            break
        }
    }
    if {$spare eq ""} {
        error "eco1: no unused $kind left in spare group $group"
    }
    lappend used_spares [$spare getName]
    $spare setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
            error "eco1: [$spare getName]/$pin is not on a tie net"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
    }
    set out [odb::dbNet_create $::block $output]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    puts [format "eco1: %-28s %-22s drives %s" [$spare getName] $kind $output]
    return $out
}

# A register input or a buffer input moved to a new net
proc move_pin {iterm net} {
    puts "eco1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
}

set before [net_signatures]
set groups [spare_groups]

# ------------------------------------------------------------------------------
# Pixel floor of a valid cell
# ------------------------------------------------------------------------------

# The packer takes f_pixel[0] | (ok & ~f_pixel[1] & ... & ~f_pixel[7]) for
# bit 0, where ok is the cell's validity one stage on, held in a spare flop.
# The flop's output net takes the name of the changed RTL's register, which
# is how equivalence pairs the two. The floor sits after the f_pixel register
# and not ahead of it, because the register's inputs come from x1 cells with
# about 1 ns of slack, and a wire to any spare group costs them 1.4 to 2.0 ns at
# the slow corner.
set pixel_regs {}
for {set bit 0} {$bit < 8} {incr bit} {
    set reg u_resampler.f_pixel\[$bit\]\$_DFF_P_
    lappend pixel_regs [find_inst $reg]
    set p$bit [pin_net $reg Q]
}
set valid_reg {u_resampler.stage_ok[4]$_DFF_PP0_}
set valid [pin_net $valid_reg Q]

# Bits 1 to 3 are taken inverted, from the inverters that already buffer
# them, since their x1 flop outputs pass the 1 ns slew limit with the wire to
# the group.
foreach bit {1 2 3} {
    set inverters {}
    foreach iterm [[set p$bit] getITerms] {
        if {[$iterm isInputSignal] && [regexp {__inv_} [[[$iterm getInst] getMaster] getName]]} {
            lappend inverters [$iterm getInst]
        }
    }
    if {![llength $inverters]} {
        error "eco1: no inverter on f_pixel\[$bit\]"
    }
    set n$bit [[[lindex $inverters 0] findITerm Y] getNet]
}

# Bit 0 reaches the packer's registers through one buffer.
set packer_pins {}
foreach iterm [$p0 getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {__buf_} [$master getName]]} {
        lappend packer_pins $iterm
    }
}
if {[llength $packer_pins] != 1} {
    error "eco1: f_pixel\[0\] feeds [llength $packer_pins] buffers, one expected"
}
set packer_pin [lindex $packer_pins 0]
set cone [concat $pixel_regs [find_inst $valid_reg] [$packer_pin getInst]]
set pixel_group [nearest_group $groups $cone]
puts "eco1: pixel floor in spare group $pixel_group"

set ok      [spare_gate $pixel_group sdfxtp_1 u_resampler.f_ok   [list D $valid]]
set high12  [spare_gate $pixel_group nand2_2  eco1_pixel_high12  [list A $n1 B $n2]]
set low45   [spare_gate $pixel_group nor2_2   eco1_pixel_low45   [list A $p4 B $p5]]
set low67   [spare_gate $pixel_group nor2_2   eco1_pixel_low67   [list A $p6 B $p7]]
set high47  [spare_gate $pixel_group nand2_2  eco1_pixel_high47  [list A $low45 B $low67]]
set high    [spare_gate $pixel_group or2_2    eco1_pixel_high    [list A $high12 B $high47]]
set floor_n [spare_gate $pixel_group nand2_2  eco1_pixel_floor_n [list A $ok B $n3]]
set bit0_n  [spare_gate $pixel_group inv_2    eco1_pixel_bit0_n  [list A $p0]]
set bit0    [spare_gate $pixel_group o21ai_2  eco1_pixel_bit0    [list A1 $floor_n A2 $high B1 $bit0_n]]
move_pin $packer_pin $bit0

# ------------------------------------------------------------------------------
# Block identifier
# ------------------------------------------------------------------------------

# A read of address 0x03 loads bit 0 low and bit 1 high into the read data
# register. net3067 decodes reg_addr[3:0] == 3, _02282_ reg_addr[7:4] == 0 and
# _17204_ a read access (reg_req, no acknowledge yet, reg_write low). The
# register inputs themselves come from x0 gates that cannot drive a wire to a
# spare group, so the gates join one level earlier, at the read-word terms
# that buffers drive: bit 0 loads the inverse of net4558 and bit 1 the
# inverse of net4559 on a read access. Both terms go on through their old
# paths, hold delay cells included.
set read_regs [list [find_inst {u_regs.rdata_q[0]$_DFFE_PP0P_}] [find_inst {u_regs.rdata_q[1]$_DFFE_PP0P_}]]
set address_low  [find_net net3067]
set address_high [find_net _02282_]
set read_access  [find_net _17204_]
set word0 [find_net net4558]
set word1 [find_net net4559]
set word0_pin [only_load $word0]
set word1_pin [only_load $word1]
set cone $read_regs
foreach net [list $address_low $address_high $read_access $word0 $word1] {
    lappend cone [[$net getFirstOutput] getInst]
}
set id_group [nearest_group $groups $cone]
puts "eco1: identifier in spare group $id_group"

set id_address [spare_gate $id_group and2_2  eco1_id_address [list A $address_low B $address_high]]
set id_read_n  [spare_gate $id_group nand2_2 eco1_id_read_n  [list A $id_address B $read_access]]
set word0_n    [spare_gate $id_group inv_2   eco1_id_word0_n [list A $word0]]
set id_word0   [spare_gate $id_group nand2_2 eco1_id_word0   [list A $word0_n B $id_read_n]]
set id_word1   [spare_gate $id_group mux2_2  eco1_id_word1   [list A0 $id_read_n A1 $word1 S $id_read_n]]
move_pin $word0_pin $id_word0
move_pin $word1_pin $id_word1

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires, for the router to route it
# anew. No cell moves, so every other net keeps its wires.
foreach name $used_spares {
    [find_inst $name] setDoNotTouch 1
}
set after [net_signatures]
set changed {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend changed $name
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
dict for {name pins} $before {
    if {![dict exists $after $name]} {
        error "eco1: net $name was removed"
    }
}
puts "eco1: [llength $used_spares] spare cells used, [llength $changed] nets changed"

set file [open $eco_dir/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
set file [open $eco_dir/used_spares.txt w]
puts $file [join $used_spares \n]
close $file

write_def $eco_dir/edited.def
