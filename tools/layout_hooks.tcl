# Layout tool hooks that the flow scripts call by name

# Routing layers of a set of nets alone, which the global and detailed
# routers keep to (laypnr's set_net_routing)
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
