# ==============================================================================
# report_budget_slack.tcl : worst setup slack by port and budget path
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set script_name report_budget_slack
foreach name {SLACK_ODB SLACK_SPEF SLACK_LIBS SLACK_SDC SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$script_name: $name is not set"
    }
}
foreach file [concat $::env(SLACK_ODB) $::env(SLACK_SPEF) $::env(SLACK_LIBS) $::env(SLACK_SDC)] {
    if {![file readable $file]} {
        error "$script_name: cannot read $file"
    }
}

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)

# The tree is built, so the SDC counts its budgets from the register arrival.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "PERIOD core_clk [get_property [get_clocks core_clk] period]"

# ------------------------------------------------------------------------------
# Path helpers
# ------------------------------------------------------------------------------

proc worst_end {args} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# The instance of a register pin, the pin of a macro, or the port itself
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [list [get_full_name $pin] - -]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set name [get_full_name $pin]
    }
    set box  [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $name [format %.1f $x] [format %.1f $y]]
}

# A port of mode shift has no path in mode func, and says so.
proc path_line {label end} {
    if {$end eq ""} {
        if {![string match port:*:scan_* $label]} {
            error "$::script_name: no timed path for $label"
        }
        puts [join [list PATH $label none] \t]
        return
    }
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    lassign [owner $start_pin] start start_x start_y
    lassign [owner $end_pin] finish end_x end_y
    puts [join [list PATH $label [format %.3f [get_property $end slack]] \
                    $start $start_x $start_y $finish $end_x $end_y] \t]
}

# ------------------------------------------------------------------------------
# Ports, one bit at a time
# ------------------------------------------------------------------------------

set skipped {core_clk reg_clk core_rst_n reg_rst_n test_mode scan_en}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skipped $name] >= 0} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {$direction eq "input"} {
        set end [worst_end -from $port]
    } else {
        set end [worst_end -to $port]
    }
    path_line port:$direction:$name $end
}

# ------------------------------------------------------------------------------
# Paths of the budget table
# ------------------------------------------------------------------------------

proc cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
        error "$::script_name: no cell matches $pattern"
    }
    return $found
}

proc pins {pattern} {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
        error "$::script_name: no pin matches $pattern"
    }
    return $found
}

set bank_macros    [cells {u_tiles.g_bank*.u_bank.u_macro}]
set terrain_macros [cells {u_height.u_h*.u_macro}]

path_line fill_inputs      [worst_end -from [get_ports {fill_valid fill_data*}]]
path_line treq_outputs     [worst_end -to [get_ports {treq_valid treq_data*}]]
path_line pix_outputs      [worst_end -to [get_ports {pix_valid pix_data*}]]
path_line pix_ready        [worst_end -from [get_ports pix_ready]]
path_line trk_inputs       [worst_end -from [get_ports trk_in*]]
path_line trk_outputs      [worst_end -to [get_ports trk_out*]]
path_line trk_stages       [worst_end -from [cells {u_pass.stage1*}] -to [cells {u_pass.stage2*}]]
path_line reg_inputs       [worst_end -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]]
path_line reg_outputs      [worst_end -to [get_ports {reg_ack reg_rdata*}]]
path_line bank_address     [worst_end -to [pins {u_tiles.g_bank*.u_bank.u_macro/addr*}]]
path_line bank_inputs      [worst_end -to $bank_macros]
path_line bank_read        [worst_end -from $bank_macros -to [cells {u_resampler.window*}]]
path_line bank_read_any    [worst_end -from $bank_macros]
path_line terrain_read     [worst_end -from $terrain_macros]

# Register to register inside each arithmetic unit, SRAM launches aside
foreach unit {u_height u_proj u_resampler} {
    set inside {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string match "$unit.*" $name] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            lappend inside $cell
        }
    }
    path_line multiplier:$unit [worst_end -from $inside -to $inside]
}
puts "$script_name: done"
