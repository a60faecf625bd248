# ==============================================================================
# outlines.tcl : settings that differ between the outlines
# ==============================================================================

# The 46% outline of release 1.0, the compact derivative and the wide-bank
# derivative share every stage script and every other setting. OUTLINE
# selects one of them.
set outline standard
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline $::env(OUTLINE)
}

# Banks read in pairs face each other across the channel between them
set read_pairs {}

# Macros that face port 1 to the centre column, where the rest face port 0
set port1_inward {}

# Spare groups on an even grid, or on one spaced by the placed logic
set spare_by_density 0

# The pass-through channel holds the stages, and past their reach it may be
# left to wires
set passthrough_wires_only 0

# Scan order by leaf: um added to a hop for each clock-tree level that its
# two leaves do not share
set scan_tree_weight 0

switch -- $outline {
    standard - wide {
        # Core of 2103.58 x 2597.60 um, fixed at RTL freeze (46% starting
        # utilization with the netlist of release 1.0)
        set core_sites          4573
        set core_rows           955

        # Macro columns from the north, each macro with the channel above it:
        # above the terrain SRAM, terrain to first bank, between banks, the
        # pass-through channel between the second and third bank, and between
        # banks
        set macro_columns       {west {H0 B0 B1 B2 B3} east {H1 B4 B5 B6 B7}}
        set column_channels     {40.0 60.0 60.0 120.0 60.0}
        set passthrough_pairs   {west {B1 B2} east {B5 B6}}
        set centre_stack        {}
        set centre_anchor       north
        set centre_channels     {}
        set centre_orients      {}
        set south_channel_min   30.0
        set edge_channel        20.0
        set corridor_blockages  {}
        set passthrough_blockage 0

        # Rows end this far above and below each macro, and the pass-through
        # stages stay within the pass-through channel
        set row_halo            4.0
        set passthrough_extension 0.0

        # Lane of the pass-through bus across the centre column, as tall as
        # its pin rows and kept free of logic, because the bus takes most of
        # the horizontal tracks there
        set passthrough_lane    88.0

        # The output packer's region keeps every other cell out, so it
        # reaches only 150 um above the south edge. Reaching up to the
        # pass-through channel, as in release 2.1, it left the south half of
        # the centre column nearly empty and packed the logic north of it.
        set south_unit_reach    150.0

        # Global placement swells cells where the routes would use more than
        # this share of the tracks. A target density of 0.30 spreads the
        # logic over most of the centre column, where 0.40 left the south
        # third empty and 7 gcells over at the edges of H0 and H1.
        set routability_target  0.75
        set place_density       0.30
        set place_options       {}

        set planned_utilization 0.46
        set planned_aspect      1.2
        set aspect_margin       0.05

        # Pins from the plan's generator, the north row between H0 and H1
        # every sixth met2 track, since the logic under it was the densest
        # of release 2.1
        set pin_plan            pins/standard.pins
        set pin_keep_out        10.0
        set pin_spacing         6
        set passthrough_overhang 0.0

        set channel_adjustment  {}

        # Scan chains ordered again by clock-tree leaf once the tree is built,
        # and clock gates moved to the centre of their registers before it
        set scan_order_by_leaf  1
        set centre_clock_gates  1
    }
    compact {
        # Core of 1972.94 x 2208.64 um, die of 4,445,589 um2 (specification 8.7)
        set core_sites          4289
        set core_rows           812

        # Bank columns of four with the channels of the 46% outline, and the
        # terrain SRAMs stacked in the centre column above a band for the
        # output packer on the south edge, with the channels from that edge.
        # H0 is turned so that its port-0 pin row faces the logic to the
        # north, and H1 so that its port-0 side pins face the east corridor,
        # while those of H0 face the west one.
        set macro_columns       {west {B0 B1 B2 B3} east {B4 B5 B6 B7}}
        set column_channels     {40.0 120.0 60.0 60.0}
        set passthrough_pairs   {west {B0 B1} east {B4 B5}}
        set centre_stack        {H0 H1}
        set centre_anchor       south
        set centre_channels     {150.0 60.0}
        set centre_orients      {H0 MX H1 MY}
        set south_channel_min   30.0
        set edge_channel        20.0
        set row_halo            4.0
        set passthrough_extension 0.0
        set passthrough_lane    0.0

        # The corridors beside H0 and H1 and the pass-through channel inside
        # the bank columns are open at one end. Logic that placement spills
        # into them must route back through that mouth, and the unit that
        # spills there changes with the seed (run 036), so only wires run there.
        set corridor_blockages  {H0 H1}
        set passthrough_blockage 1

        # The logic that those pockets held packs the north centre column
        # more densely, where tree cells and clock gates need room for their
        # trunks to reach the pins at double width.
        set clock_cell_padding  3

        # The output packer's region keeps this close to the south edge, since
        # it keeps every other cell out
        set south_unit_reach    150.0

        set routability_target  0.75
        set place_density       0.40
        set place_options       {}

        set planned_utilization 0.582
        set planned_aspect      1.2
        set aspect_margin       0.1

        set pin_plan            pins/compact.pins
        set pin_keep_out        10.0
        set pin_spacing         4
        set passthrough_overhang 0.0

        set channel_adjustment  {}

        # Scan chains ordered again by clock-tree leaf once the tree is built
        set scan_order_by_leaf  1
        set centre_clock_gates  0
    }
    default {
        error "outlines: no outline '$outline'"
    }
}

# Hold repair's setup guard (settings.tcl): the 46% layout's worst 90 MHz
# slack of +0.408 ns (run 053) needs at least 1.16 ns, where the compact
# layout's +0.223 ns and the derivative's +0.202 ns need less than the
# default of 1.0 ns.
if {$outline eq "standard"} {
    set hold_setup_guard 1.25
}

# The wide-bank derivative keeps the 46% outline's column order, lane,
# density and pin spacing. Its banks face their port-1 address pins to the
# lookup in the centre column, and the upper bank of each read pair is turned
# upside down, so that both port-1 rows face the byte select in the channel
# between them. Global placement swells cells sooner than at 0.75, at which single
# gcells of the dense north centre overflowed at one seed or another, and
# scan hops between leaves that part near the root of the tree cost more
# (run 042).
if {$outline eq "wide"} {
    set core_sites             4560
    set core_rows              926
    set column_channels        {40.0 90.0 60.0 170.0 60.0}
    set read_pairs             {B0 B1 B2 B3 B4 B5 B6 B7}
    set port1_inward           {B0 B1 B2 B3 B4 B5 B6 B7}
    set passthrough_wires_only 1
    set routability_target     0.60
    set spare_by_density       1
    set scan_tree_weight       30.0
    set pin_plan               pins/wide.pins
}
set pin_plan [file join [file dirname [info script]] $pin_plan]
