# laypnr: the clock trunks keep to the layers that the tree was built for
set_net_routing -layers $trunk_layers [get_nets $trunks]
