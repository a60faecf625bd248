# ==============================================================================
# adjustments.tcl : global-route capacity adjustments by layer and channel
# ==============================================================================

# Macro channels: the strips north and south of each column and between its
# stacked macros, over the width of the macros on either side.
proc macro_channels {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set columns [dict create west {} east {}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set side [expr {[$box xMax] < $centre ? "west" : "east"}]
        dict lappend columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels {}
    dict for {side boxes} $columns {
        set boxes [lsort -integer -decreasing -index 3 $boxes]
        lassign [lindex $boxes 0] x0 - x1 y0
        lappend channels [list $x0 $y0 $x1 [$core yMax]]
        foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
            set x0 [expr {min([lindex $upper 0], [lindex $lower 0])}]
            set x1 [expr {max([lindex $upper 2], [lindex $lower 2])}]
            lappend channels [list $x0 [lindex $lower 3] $x1 [lindex $upper 1]]
        }
        lassign [lindex $boxes end] x0 y1 x1
        lappend channels [list $x0 [$core yMin] $x1 $y1]
    }
    set microns {}
    foreach channel $channels {
        set rect {}
        foreach value $channel {
            lappend rect [expr {$value / double($dbu)}]
        }
        lappend microns $rect
    }
    return $microns
}

# The layer adjustments hold everywhere, and an outline may release a layer
# over its macro channels, which carry no cells.
proc set_routing_adjustments {} {
    foreach {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {![llength $::channel_adjustment]} {
        return
    }
    foreach channel [macro_channels] {
        foreach {layer adjustment} $::channel_adjustment {
            set_global_routing_region_adjustment $channel -layer $layer -adjustment $adjustment
        }
        puts [format "channel %.1f %.1f %.1f %.1f: %s" {*}$channel $::channel_adjustment]
    }
}
