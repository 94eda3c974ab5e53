# Layout tool: floorplan, power grid, placement and routing from flow/*.tcl
LAYOUT = laypnr -exit

# Commands of the tool's own that a flow script needs, behind procs
export LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl
