# ==============================================================================
# views.tcl : hand-off views of orw_engine, one corner or mode a session
# ==============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session: with several loaded, a timing model takes the slow
# clock-to-output at the fast corner too.
set corner      $::env(VIEW_CORNER)
set corner_name $::env(VIEW_CORNER_NAME)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $out_dir/views_work/$corner_name
file mkdir $handoff_dir $work_dir

read_db $::env(VIEW_DB)
foreach lib [concat $::env(VIEW_LIB) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_layout_setup
set clock_tree_built 1

# Derates of the corner's own role
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_MODE)   func

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Early and late arrival of each clock edge at a pin, as
# {"clock ^" {rise_early rise_late fall_early fall_late}}
proc edge_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
            dict set found "$clock $edge" [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
    return $found
}

proc is_macro_pin {pin} {
    expr {![$pin is_top_level_port] && [get_property [$pin instance] is_macro]}
}

proc path_has_macro {path_end} {
    foreach point [get_property $path_end points] {
        if {[is_macro_pin [get_property $point pin]]} {
            return 1
        }
    }
    return 0
}

# Derated over underated time of one entry of two edge_arrivals lists
proc ratio {derated underated index} {
    set aged  [lindex $derated $index]
    set plain [lindex $underated $index]
    if {![string is double -strict $plain] || ![string is double -strict $aged] || $plain <= 0} {
        return 1.0
    }
    expr {$aged / $plain}
}

# Liberty numbers keep five decimals, as the model writer gives them.
proc scale_values {line factor} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        return $line
    }
    set scaled [lmap value [split $numbers ,] {format %.5f [expr {$value * $factor}]}]
    return "$head[join $scaled ,]$tail"
}

# Rewrites the model: the delay tables of each timing group named in factors
# are scaled, each group named in estimates gets a comment, and the setup and
# hold groups named in timed are matched to the router's timing (match_group).
# A group is named "pin,timing_type,related_pin,early|late" (timed leaves out
# the side) and a factor list holds the rise and the fall factor. Returns the
# counts of scaled and marked groups and of compared tables, and the shifted
# tables as {key table delta}.
proc finish_model {raw final factors estimates header timed} {
    set in [open $raw]
    set lines [split [read $in] \n]
    close $in
    set zero_start [zero_start_templates $lines]
    set compared 0
    set shifted {}

    set out {}
    set group {}
    set depth 0
    set pin ""
    set scaled 0
    set marked 0
    foreach line $lines {
        if {[regexp {^\s*library\s*\(} $line]} {
            lappend out $line {*}$header
            continue
        }
        if {[regexp {^\s*comment\s*:\s*""\s*;} $line]} {
            continue
        }
        if {!$depth && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            lappend out $line
            continue
        }
        if {!$depth && ![regexp {^\s*timing\(\)\s*\{} $line]} {
            lappend out $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} continue

        set type ""
        set related ""
        regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
        regexp {related_pin\s*:\s*"([^"]+)"} [join $group \n] -> related
        set side [expr {[string match *sdf_cond* [join $group]] ? "early" : "late"}]
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
            set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
        }
        set key "$pin,$type,$related,$side"
        if {$type in {setup_rising hold_rising} && [dict exists $timed "$pin,$type,$related"]} {
            lassign [match_group $group "$pin,$type,$related" [dict get $timed "$pin,$type,$related"] $zero_start] \
                group count tables
            incr compared $count
            foreach table $tables {
                lappend shifted [list "$pin,$type,$related" {*}$table]
            }
        }
        if {[dict exists $estimates $key]} {
            set group [linsert $group 1 "        /* estimate: [dict get $estimates $key] */"]
            incr marked
        }
        if {[dict exists $factors $key]} {
            lassign [dict get $factors $key] rise fall
            set factor 1.0
            set table ""
            set rewritten {}
            foreach entry $group {
                if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $entry -> table]} {
                    set factor [expr {$table eq "cell_rise" ? $rise : ($table eq "cell_fall" ? $fall : 1.0)}]
                } elseif {$table ne "" && [regexp {^\s*\}} $entry]} {
                    set table ""
                    set factor 1.0
                } elseif {$factor != 1.0} {
                    set entry [scale_values $entry $factor]
                }
                lappend rewritten $entry
            }
            set group $rewritten
            incr scaled
        }
        lappend out {*}$group
        set group {}
    }
    if {$depth} {
        error "views: unbalanced braces in $raw"
    }

    set file [open $final w]
    puts -nonewline $file [join $out \n]
    close $file
    return [list $scaled $marked $compared $shifted]
}

# Adds delta to every number of a values line, five decimals as above
proc shift_values {line delta} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        return $line
    }
    set shifted [lmap value [split $numbers ,] {format %.5f [expr {$value + $delta}]}]
    return "$head[join $shifted ,]$tail"
}

# Templates of a Liberty text whose two axes both start at zero transition,
# as a dict of name to 1 or 0
proc zero_start_templates {lines} {
    set zero_start [dict create]
    set template ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            dict set zero_start $template 0
            set starts {}
        } elseif {$template ne "" && [regexp {^\s*index_[12]\("([^",]+)} $line -> first]} {
            lappend starts $first
            if {[llength $starts] == 2} {
                dict set zero_start $template [expr {[lindex $starts 0] == 0 && [lindex $starts 1] == 0}]
                set template ""
            }
        }
    }
    return $zero_start
}

# Shifts a setup or hold group's constraint tables to the router's timing.
# Each table's first entry, at zero clock and data transition, is compared
# with the constraint that the router times for the same pin, data edge and
# clock ({rise VALUE fall VALUE}), and a table that differs by more than a
# picosecond is shifted by the difference. Returns the group, the number of
# tables compared and the shifted ones as {table delta}.
proc match_group {group key timed zero_start} {
    set rewritten {}
    set table ""
    set delta ""
    set compared 0
    set shifted {}
    foreach entry $group {
        if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $entry -> table template]} {
            if {![dict exists $zero_start $template] || ![dict get $zero_start $template]} {
                error "views: template $template of $key does not start at zero transition"
            }
            set delta ""
        } elseif {$table ne "" && $delta eq "" && [regexp {values\("([^",]+)} $entry -> first]} {
            if {![dict exists $timed $table]} {
                error "views: the router times no $table path for $key"
            }
            set delta [expr {[dict get $timed $table] - $first}]
            incr compared
            if {abs($delta) > 0.001} {
                lappend shifted [list $table $delta]
                lappend rewritten [format "        /* %s_constraint shifted by %+.5f ns to the router's timing */" $table $delta]
            } else {
                set delta 0.0
            }
        }
        if {$table ne "" && [regexp {^\s*\}} $entry]} {
            set table ""
        } elseif {$table ne "" && $delta ne "" && $delta != 0.0} {
            set entry [shift_values $entry $delta]
        }
        lappend rewritten $entry
    }
    return [list $rewritten $compared $shifted]
}

# Rectangles that cover the die on one layer but for its pins, which all lie
# on the die edges. Each edge keeps a strip as deep as its deepest pin, cut
# between and behind the pins.
proc cover_around {die boxes} {
    lassign $die x0 y0 x1 y1
    set depth [dict create west 0 east 0 south 0 north 0]
    set edge_boxes [dict create west {} east {} south {} north {}]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 == $x0} {
            set edge west; set reach [expr {$bx1 - $x0}]
        } elseif {$bx1 == $x1} {
            set edge east; set reach [expr {$x1 - $bx0}]
        } elseif {$by0 == $y0} {
            set edge south; set reach [expr {$by1 - $y0}]
        } elseif {$by1 == $y1} {
            set edge north; set reach [expr {$y1 - $by0}]
        } else {
            error "views: pin box $box is not on the die edge"
        }
        dict lappend edge_boxes $edge $box
        dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
    }
    set west  [expr {$x0 + [dict get $depth west]}]
    set east  [expr {$x1 - [dict get $depth east]}]
    set south [expr {$y0 + [dict get $depth south]}]
    set north [expr {$y1 - [dict get $depth north]}]
    set cover [list [list $west $south $east $north]]

    # Strip of each edge as {low high} along the edge, with its depth span
    set strips [list \
        west  [list $y0 $y1 $x0 $west] \
        east  [list $y0 $y1 $east $x1] \
        south [list $west $east $y0 $south] \
        north [list $west $east $north $y1]]
    foreach {edge strip} $strips {
        lassign $strip low high inner outer
        if {$inner == $outer} continue
        set along [expr {$edge in {west east}}]
        set spans {}
        foreach box [dict get $edge_boxes $edge] {
            lassign $box bx0 by0 bx1 by1
            lappend spans [expr {$along ? [list $by0 $by1 $bx0 $bx1] : [list $bx0 $bx1 $by0 $by1]}]
        }
        set at $low
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end near far
            if {$start > $at} {
                lappend cover [expr {$along ? [list $inner $at $outer $start] : [list $at $inner $start $outer]}]
            }
            # Behind a pin that is shallower than the strip
            if {$edge in {west south} && $far < $outer} {
                lappend cover [expr {$along ? [list $far $start $outer $end] : [list $start $far $end $outer]}]
            }
            if {$edge in {east north} && $near > $inner} {
                lappend cover [expr {$along ? [list $inner $start $near $end] : [list $start $inner $end $near]}]
            }
            set at [expr {max($at, $end)}]
        }
        if {$at < $high} {
            lappend cover [expr {$along ? [list $inner $at $outer $high] : [list $at $inner $high $outer]}]
        }
    }
    return $cover
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# Written on extracted parasitics, as sign-off reads a mode, so that the budgets
# choose their reference pins on real wires. The Makefile runs this at the slow
# corner. The file written must stand alone, without the sign-off helpers.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set ::env(SIGNOFF_MODE) $mode
    set sdc_name ${design_top}_$mode
    if {[info exists ::env(CORE_PERIOD)]} {
        set sdc_name ${sdc_name}_[expr {round(1000.0 / $::env(CORE_PERIOD))}]mhz
    }
    set spef $handoff_dir/$design_top.$corner_name.spef
    if {![file exists $spef]} {
        error "views: $spef is missing, write the $corner_name views first"
    }
    read_spef $spef
    read_sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $work_dir/$sdc_name.sdc

    set in [open $work_dir/$sdc_name.sdc]
    set text [read $in]
    close $in
    set line_number 0
    foreach line [split $text \n] {
        incr line_number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {\m(source|read_sdc|include|package)\M|/opt/signoff|\$::?env} $line]} {
            error "views: line $line_number of the $mode constraints reads another file: $line"
        }
    }
    set out [open $handoff_dir/$sdc_name.sdc w]
    puts $out "# $design_top, $mode mode, core_clk [get_property [get_clocks core_clk] period] ns, derates of the $corner corner ($corner_name)"
    puts -nonewline $out $text
    close $out
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Written beforehand by flow/extract.tcl, with the sign-off's extraction
set spef $handoff_dir/$design_top.$corner_name.spef
if {![file exists $spef]} {
    error "views: $spef is missing"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints for the model
# ------------------------------------------------------------------------------

# The driving cell of the ports would be counted into every arc of the model,
# so the model is made from copies of the constraints without it.
set model_sdc_dir $work_dir/model_sdc
file mkdir $model_sdc_dir
foreach sdc [glob [file dirname $::env(SDC_FUNC)]/*.sdc] {
    set in [open $sdc]
    set text [read $in]
    close $in
    set out [open $model_sdc_dir/[file tail $sdc] w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $out $line
        }
    }
    close $out
}
read_sdc $model_sdc_dir/[file tail $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set raw_lib $work_dir/$design_top.$corner_name.raw.lib
write_timing_model -library_name ${design_top}_$corner_name $raw_lib
report_checks -path_delay min_max -digits 3 > $report_dir/views_$corner_name.rpt

# Clocks by port
set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend port_clocks [get_full_name $source] [get_name $clock]
    }
}

# ------------------------------------------------------------------------------
# Setup and hold arcs against the router's timing
# ------------------------------------------------------------------------------

# The model writer can give a setup or hold arc a constraint that the router's
# own timing of the same paths does not find. Each input's worst path for each
# data edge and capture clock is timed here with the model's constraints, at
# zero transition on the input and the clock port, which is the first entry of
# each table. Paths bounded by set_max_delay alone have no clock edge and are
# left out. A constraint
# counts from the clock edge at the clock port: for setup it is the capture
# edge less uncertainty, slack and the data's arrival at the input; for hold
# it is the arrival less the hold edge, uncertainty and slack.
proc timed_constraint {port edge clock check} {
    with_output_to_variable text {
        report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] \
            -path_delay [expr {$check eq "setup" ? "max" : "min"}] -digits 6
    }
    if {[string match "*No paths found*" $text]} {
        return ""
    }
    set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    set port_name [string map {[ \\[ ] \\]} $port]
    if {[llength $edges] != 4 && [regexp -line {^\s*\S+\s+\S+\s+(max|min)_delay} $text]} {
        return ""
    }
    if {[llength $edges] != 4
        || ![regexp -line "^\\s*\\S+\\s+(\\S+)\\s+\[\\^v\]\\s+$port_name \\(in\\)" $text -> arrival]
        || ![regexp -line {^\s*(\S+)\s+\S+\s+clock uncertainty} $text -> uncertainty]
        || ![regexp -line {^\s*(\S+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        error "views: cannot read the $check path from $port ($edge) to $clock:\n$text"
    }
    set capture [lindex $edges 3]
    set uncertainty [expr {abs($uncertainty)}]
    if {$check eq "setup"} {
        return [expr {$capture - $uncertainty - $slack - $arrival}]
    }
    return [expr {$arrival - $capture - $uncertainty - $slack}]
}

set timed {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name]} continue
    dict for {related clocks} $port_clocks {
        set clock [lindex $clocks 0]
        foreach check {setup hold} {
            foreach edge {rise fall} {
                set value [timed_constraint $name $edge $clock $check]
                if {$value ne ""} {
                    dict set timed "$name,${check}_rising,$related" $edge $value
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Arcs through the SRAMs
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, so any arc whose paths reach one is an
# estimate at this corner: a port whose cone holds an SRAM, and a clock whose
# worst internal path or pulse-width check lies on one.

# Ports
set estimates {}
set estimate_pins {}
set sram_note "path through an SRAM, whose view is typical only"
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name]} continue
    foreach cell [get_fanout -from $port -flat -only_cells] {
        if {[get_property $cell is_macro]} {
            foreach related [dict keys $port_clocks] {
                foreach type {setup_rising hold_rising setup_falling hold_falling recovery_rising removal_rising} {
                    foreach side {early late} {
                        dict set estimates "$name,$type,$related,$side" $sram_note
                    }
                }
            }
            lappend estimate_pins $name
            break
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach cell [get_fanin -to $port -flat -only_cells] {
        if {[get_property $cell is_macro]} {
            foreach related [dict keys $port_clocks] {
                foreach type {rising_edge falling_edge} {
                    foreach side {early late} {
                        dict set estimates "$name,$type,$related,$side" $sram_note
                    }
                }
            }
            lappend estimate_pins $name
            break
        }
    }
}

# Clock pins
with_output_to_variable pulse_report { report_check_types -min_pulse_width -verbose }
dict for {related clocks} $port_clocks {
    set clock [lindex $clocks 0]
    set paths [find_timing_paths -path_delay max -from [all_registers -clock $clock -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] && [path_has_macro [lindex $paths 0]]} {
        dict set estimates "$related,minimum_period,$related,late" "worst internal path through an SRAM"
        lappend estimate_pins $related
    }
}
foreach {match pin_name} [regexp -all -inline -line {^Pin: (\S+)} $pulse_report] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] && [is_macro_pin $pin]} {
        foreach related [dict keys $port_clocks] {
            if {[llength [get_property $pin clocks]] && [get_name [lindex [get_property $pin clocks] 0]] ni [dict get $port_clocks $related]} continue
            dict set estimates "$related,min_pulse_width,$related,late" "pulse width of an SRAM clock pin, typical view only"
            lappend estimate_pins $related
        }
    }
}
set estimate_pins [lsort -unique $estimate_pins]

# ------------------------------------------------------------------------------
# Derates of the output and clock tree arcs
# ------------------------------------------------------------------------------

# The router derates the setup and hold arcs of the model but leaves the
# clock-to-output and clock tree arcs at their underated delays. Those tables
# are scaled by the ratio of derated to underated arrival at their pin.

# Derated arrivals
set derated {}
foreach port [all_outputs] {
    dict set derated [get_full_name $port] [edge_arrivals $port]
}
set tree_pins {}
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    dict set tree_pins [get_name $clock] $reference
    dict set derated tree,[get_name $clock] [edge_arrivals $reference]
}

# Underated arrivals
unset_timing_derate
set underated {}
foreach port [all_outputs] {
    dict set underated [get_full_name $port] [edge_arrivals $port]
}
dict for {clock reference} $tree_pins {
    dict set underated tree,$clock [edge_arrivals $reference]
}

# Factors by timing group
set factors {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {key times} [dict get $derated $name] {
        lassign $key clock edge
        set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
        set plain [dict get $underated $name $key]
        foreach related [dict keys $port_clocks] {
            if {$clock ni [dict get $port_clocks $related]} continue
            dict set factors "$name,$type,$related,early" [list [ratio $times $plain 0] [ratio $times $plain 2]]
            dict set factors "$name,$type,$related,late"  [list [ratio $times $plain 1] [ratio $times $plain 3]]
        }
    }
}
dict for {related clocks} $port_clocks {
    set clock [lindex $clocks 0]
    set times [dict get $derated tree,$clock "$clock ^"]
    set plain [dict get $underated tree,$clock "$clock ^"]
    set early [ratio $times $plain 0]
    set late  [ratio $times $plain 1]
    dict set factors "$related,min_clock_tree_path,,early" [list $early $early]
    dict set factors "$related,max_clock_tree_path,,late"  [list $late $late]
    puts [format "views: clock tree of %s derated by %.4f early and %.4f late" $clock $early $late]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

set header [list \
    "  comment : \"$design_top at $corner_name with the $corner corner derates of constraints/[file tail $::env(SDC_FUNC)]\";" \
    "  /* Clock-to-output and clock tree arcs derated from the router's underated model by arrival ratio. */" \
    "  /* Arcs through an SRAM are estimates, the SRAMs having a typical view only. Pins with such arcs: [expr {[llength $estimate_pins] ? [join $estimate_pins { }] : {none}}]. */"]
lassign [finish_model $raw_lib $handoff_dir/$design_top.$corner_name.lib $factors $estimates $header $timed] \
    scaled marked compared shifted
puts "views: $scaled timing groups derated, $marked marked as estimates on [llength $estimate_pins] pins"
if {!$scaled} {
    error "views: no timing group of $raw_lib was derated"
}
puts "views: $compared setup and hold tables compared with the router's timing, [llength $shifted] shifted"
foreach entry $shifted {
    lassign $entry key table delta
    puts [format "views: shifted %s %s by %+.5f ns" $key $table $delta]
}
if {!$compared} {
    error "views: no setup or hold table of $raw_lib was compared with the router's timing"
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$corner ne "typical"} {
    exit
}

# Every pin is cut out of the obstructions of its layer, so that the top reaches
# it at the edge. The supply pins are the ends of the met5 straps, where the
# chip grid joins them, and the rest of met5 stays blocked.
set raw_lef $work_dir/$design_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Pin boxes by layer
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Obstructions cut around the pins
set in [open $raw_lef]
set lines [split [read $in] \n]
close $in
set out {}
set layer ""
set in_obs 0
set cut_layers {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $pin_boxes $layer] && [regexp {^\s*RECT\s} $line]} {
        if {[lsearch -exact $cut_layers $layer] < 0} {
            lappend cut_layers $layer
            foreach rect [cover_around $die_box [dict get $pin_boxes $layer]] {
                set microns [lmap value $rect {string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .}]
                lappend out [format "     RECT  %s %s %s %s ;" {*}$microns]
            }
        }
        continue
    }
    lappend out $line
}
if {[lsort $cut_layers] ne [lsort [dict keys $pin_boxes]]} {
    error "views: the abstract has no full obstruction on [dict keys $pin_boxes] to cut pins from"
}
set file [open $handoff_dir/$design_top.lef w]
puts -nonewline $file [join $out \n]
close $file
puts "views: obstructions cut around the pins on [join $cut_layers {, }]"

# Netlists without fill and taps, the second with the supply pins of every
# cell and SRAM for chip-level LVS
set physical_cells [concat $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/${design_top}_power.v
