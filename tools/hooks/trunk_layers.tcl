# ==============================================================================
# trunk_layers.tcl : hold clock trunks to their layers in laypnr
# ==============================================================================

# set_routing_layers -clock alone left trunk wires of over 100 um on met1 and
# met2 near crowded roots. set_net_routing makes both routers keep to the range
# but for the way into a pin.
set_net_routing -layers $::clock_layers [get_nets $::trunk_net_names]
