# Layout tool: floorplan, power grid, placement and routing from flow/*.tcl
LAYOUT = laypnr -exit
