# NET LAYERS
# Keeps the given nets on a range of routing layers in the routers and repairs.
proc route_on_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets $nets]
}
