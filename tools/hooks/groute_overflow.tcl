# ==============================================================================
# groute_overflow.tcl : physical overflow from the global router log
# ==============================================================================

# laypnr ends its congestion rounds once every gcell edge over the adjusted
# capacity still has free tracks (GRT-9010), so its report keeps markers that
# are no shortage. Its last GRT-9038 line counts the edges short of tracks.
set counts [regexp -all -inline {GRT-9038\][^\n]*?(\d+) edges short of tracks} $route_log]
if {[llength $counts]} {
    set short_edges [lindex $counts end]
} elseif {[regexp {GRT-9010\][^\n]*all have free tracks} $route_log]} {
    set short_edges 0
}
