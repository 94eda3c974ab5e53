# Placement: timed global placement, scan stitching, repair at SS, legalization

source [file dirname [info script]]/setup.tcl
load_checkpoint 3_scan

# Global placement
# Clocks stay ideal until the tree is built.
set density 0.70
global_placement -timing_driven -density $density

source [file dirname [info script]]/scan_stitch.tcl

# Port buffer
# out_ready is the one input that meets logic rather than a flop: it loads
# the egress register directly. A buffer at the pin lets the repair build its
# enable tree behind one known driver. It is kept out of the repairs, which
# otherwise remove it again.
set ready_port [get_ports out_ready]
set ready_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $ready_port] \
  -buffer_name out_ready_port_buffer -net_name out_ready_buffered]
set_dont_touch $ready_buffer

# Repair
# Both corners are loaded, so the repairs see the SS limits for setup and
# slew and the FF limits for hold. SLVT is held back for a second pass, so
# it only goes where RVT and LVT could not close a path.
estimate_parasitics -placement
set_dont_use {*_ASAP7_75t_SL}
repair_design
repair_timing -setup -setup_margin 30
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $dont_use_cells

# Without a leakage bound the second pass also swaps cells on paths that
# already met to SLVT for area. On the first netlist that gave 30 % SLVT,
# and a bound of four times the present cell's leakage gave 15 % at the
# same slack. The setting is stored in the database for later stages.
set_opt_config -limit_sizing_leakage 4
repair_timing -setup -setup_margin 30
detailed_placement

# Legalization moves the buffers that repair dropped beside the pin
# channels, which have no rows, by up to 50 um. A second round mends the
# paths that this broke.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
# Utilization counts cells and macros over the core, without taps, as the
# floorplan's 62 % does.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $reports/place.rpt w]
puts $report "Setup at SS, ideal clock, with the constraints' derates and uncertainty"
puts $report [format "  wns              %8.1f ps" [sta::worst_slack -max]]
puts $report [format "  tns              %8.1f ps" [sta::total_negative_slack -max]]
puts $report "Area"
puts $report [format "  standard cells   %8d" $cells]
puts $report [format "  cell area        %8.1f um2" $cell_area]
puts $report [format "  utilization      %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.rpt

save_checkpoint 4_place
