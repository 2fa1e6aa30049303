# Routing layers of single nets, which the router keeps to (laypnr's set_net_routing)
proc route_net_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets [$net getName]]
  }
}
