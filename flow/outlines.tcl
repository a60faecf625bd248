# ==============================================================================
# outlines.tcl : settings that differ between the two outlines
# ==============================================================================

# The 46% outline of release 1.0 and the compact derivative share every
# stage script and every other setting. OUTLINE selects one of them.
set outline standard
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline $::env(OUTLINE)
}

switch -- $outline {
    standard {
        # Core of 2103.58 x 2597.60 um, fixed at RTL freeze (46% starting
        # utilization with the netlist of release 1.0)
        set core_sites          4573
        set core_rows           955

        # Channels of a macro column from the north: above the terrain SRAM,
        # terrain to first bank, between banks, the pass-through channel
        # between the second and third bank, and between banks
        set column_channels     {40.0 60.0 60.0 120.0 60.0}
        set south_channel_min   30.0
        set edge_channel        20.0

        # Rows end this far above and below each macro, and the pass-through
        # stages stay within the pass-through channel
        set row_halo            4.0
        set passthrough_extension 0.0

        set planned_utilization 0.46
        set planned_aspect      1.2
        set aspect_margin       0.05

        # Pins where release 2.1 placed them
        set pin_plan            pins/standard.pins
        set passthrough_overhang 0.0

        set channel_adjustment  {}

        # Scan chains keep the order of stitching, as in release 2.1
        set scan_order_by_leaf  0
    }
    compact {
        # Core of 1830.80 x 2380.00 um, die of 4,445,754 um2 (specification 8.7)
        set core_sites          3980
        set core_rows           875

        set column_channels     {15.0 38.0 15.0 70.0 15.0}
        set south_channel_min   15.0
        set edge_channel        30.0

        # No rows in the channels between and beside stacked macros, so that
        # they hold no cells, rails or strap vias and every met1 and met3
        # track runs through. The pass-through stages sit in the edge channel
        # within this distance above and below the pass-through channel.
        set row_halo            36.0
        set passthrough_extension 150.0

        set planned_utilization 0.582
        set planned_aspect      1.2
        set aspect_margin       0.1

        # The pass-through pins span 87.7 um on the met3 pitch, more than the
        # channel, and the outer ones turn into it within the edge channel.
        set pin_plan            pins/compact.pins
        set passthrough_overhang 10.0

        # Global route keeps back less met1 over the cell-free macro channels
        set channel_adjustment  {met1 0.10}

        # Scan chains ordered again by clock-tree leaf once the tree is built
        set scan_order_by_leaf  1
    }
    default {
        error "outlines: no outline '$outline'"
    }
}
set pin_plan [file join [file dirname [info script]] $pin_plan]
