# ==============================================================================
# settings.tcl : flow settings of orw_engine by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set site            unithd
set row_height      2.72
set site_width      0.46
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14
set npc_cells       {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set signal_layers   met1-met4
set clock_layers    met3-met4
set power_net       VPWR
set ground_net      VGND

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_margin         10.0

# Macro field, in um. The top edge of each SRAM lies this far above a
# multiple of the router's 6.9 um cell, where SRAM pin rows routed best.
set gcell_pitch         6.9
set top_edge_offset     1.0
set macro_halo          4.0

# Pass-through stages lie within this distance of their edge
set passthrough_reach   200.0

# Fill queue data registers lie within this distance of the fill pins
set fill_queue_reach    100.0

# Units drawn by inclusive regions at global placement
set south_units         {u_out.*}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_hor_layer       met3
set pin_ver_layer       met2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.48
set strap4_width        1.6
set strap4_pitch        27.14
set strap4_offset       13.57
set strap5_width        1.6
set strap5_pitch        27.2
set strap5_offset       13.6
set supply_pin_length   4.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# PLACE_SEED gives another start to global placement, to judge a floorplan's
# margin against the spread between placements
set place_seed          1
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    set place_seed $::env(PLACE_SEED)
}
set setup_margin        0.0
set hold_margin         0.05
# Hold repair takes no setup slack below this, so that no path near the
# worst setup slack carries a hold-repair cell. The guard must lie above the
# worst 90 MHz sign-off slack plus the hold-repair cell check's window of
# 0.5 ns plus the slack that global route's estimated wires read above
# sign-off there, up to 0.25 ns in run 054. outlines.tcl raises it for an
# outline whose worst slack needs more.
set hold_setup_guard    1.0
set max_utilization     80
set port_buffer         sky130_fd_sc_hd__buf_2

# Spare cells: a grid of groups over the centre column, kept this far inside
# its edges, each group within this width of its grid point and tied by its
# own tie cells (counts derived in the specification's floorplan section)
set spare_grid          {4 6}
set spare_inset         40.0
set spare_span          60.0

# Late-change targets: the grid point nearest each moves to the centre of the
# target's registers, and its spare flop takes their clock
set spare_targets {
    packer      u_out.*             core_clk
    read_path   u_regs.rdata_q*     reg_clk
}
set spare_tie_cell      sky130_fd_sc_hd__conb_1
set spare_ties          3
set spare_cells {
    sky130_fd_sc_hd__nand2_2   4
    sky130_fd_sc_hd__nor2_2    2
    sky130_fd_sc_hd__inv_2     2
    sky130_fd_sc_hd__and2_2    1
    sky130_fd_sc_hd__or2_2     1
    sky130_fd_sc_hd__xor2_1    1
    sky130_fd_sc_hd__mux2_2    1
    sky130_fd_sc_hd__a21oi_2   1
    sky130_fd_sc_hd__o21ai_2   1
    sky130_fd_sc_hd__buf_4     1
    sky130_fd_sc_hd__sdfxtp_1  1
}

# Ports that the functional constraints hold by case analysis, with the value
set case_ports          {test_mode 0}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree aims well under the 0.5 ns clock-path limit because sign-off also
# holds register clock pins to 0.15 ns at the typical corner, about 0.33 ns here.
set clock_buffers       {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_max_slew      0.20
set clock_net_slew      0.30
set clock_max_skew      0.40

# Trunk rule, double the met3 and met4 width and spacing
set trunk_rule          clock_trunk
set trunk_width         {met3 0.6 met4 0.6}
set trunk_spacing       {met3 0.6 met4 0.6}

# Trunk wire off the rule more than this far from the net's pins is reported
set trunk_pin_reach      3.0

# Trunk repair after detailed route: the tree cells that it tries for each
# piece off the rule, nearest first, the moves that it tries on each (a
# mirror in x, shifts by so many sites, and a row up or down), and the most
# rounds
set trunk_repair_cells  3
set trunk_repair_moves  {mirror 2 -2 4 -4 8 -8 16 -16 32 -32 up down}
set trunk_repair_rounds 3
set clock_cell_padding  2

set cts_hold_margin     0.10

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The clock trunks take double width and spacing on met3 and met4. With 5 and
# 10% held back there, global route filled the north centre and the router
# tapered trunks to the default width where they met, so more is kept free.
set layer_adjustment    {met1 0.40 met2 0.30 met3 0.15 met4 0.20}
set congestion_rounds   100
set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30
set antenna_buffer      sky130_fd_sc_hd__buf_4

# ------------------------------------------------------------------------------
# Detailed route and finish
# ------------------------------------------------------------------------------

set fill_cells          {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction rules of the kit by timing corner
set rc_rules_dir        $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules(slow)      rules.openrcx.sky130A.max.calibre
set rc_rules(typical)   rules.openrcx.sky130A.nom.calibre
set rc_rules(fast)      rules.openrcx.sky130A.min.calibre

# Ohms per cut (mcon, via, via2, via3, via4) for the sign-off's extraction
set cut_resistance      {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Command that runs the sign-off's extraction for the stages' own timing
set extract_command     {openroad -exit -no_init -no_splash}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

source [file dirname [info script]]/outlines.tcl
