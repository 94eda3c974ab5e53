# Layout tool hooks that the flow scripts call by name

# Routing layers of a set of nets alone, which the global and detailed
# routers keep to (laypnr's set_net_routing)
proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints of the wiring by metal alone, as a
# fault count (laypnr's check_wiring)
proc wiring_faults {} {
  return [check_wiring -verbose]
}

# The detailed router's rules over the whole die without routing, into a
# report (laypnr's detailed_route -check_only)
proc router_drc {report} {
  detailed_route -check_only -output_drc $report
}
