# ==============================================================================
# layout_picture.tcl : layout and congestion pictures of orw_engine
# ==============================================================================

set kind  [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "layout"}]
set def   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(FLOW_DIR)/place.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(FLOW_DIR)/reports/layout.png"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $def

set hidden {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Nets/Signal false}
    -display_option {Nets/Clock false}
    -display_option {Instances/Physical/* false}
    -display_option {Misc/Instances/Names false}
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# A DEF carries no global routes, so for the congestion picture the placement
# is routed again with the flow's layers and adjustments. Gcells under 60% use
# are left dark.
if {$kind eq "congestion"} {
    set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
    source $flow_dir/settings.tcl
    source $flow_dir/adjustments.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_routing_adjustments
    global_route -allow_congestion -congestion_iterations $congestion_rounds
    gui::set_heatmap Routing DisplayMin 60
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 500 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} $image
} elseif {$kind eq "density"} {
    save_image -width 400 {*}$hidden -display_option {{Heat Maps/Placement Density} true} $image
} else {
    save_image -width 400 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Names false} \
        $image
}
