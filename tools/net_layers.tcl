# the router's own per-net layer range, for the layout hooks: keep_on_layers NETS LAYERS
# keeps the named nets within LAYERS (such as M6-M7) in estimates, repairs and routing.
proc ::keep_on_layers {net_names layers} {
    set_net_routing -layers $layers [get_nets $net_names]
}
