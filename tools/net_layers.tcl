# Routing layers of single nets, in the layout tool's own command

proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
