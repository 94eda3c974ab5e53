# Routing: global route with repair, antenna check, detailed route

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint 5_cts

# Overflow as the router's congestion report lists it, in tracks over the
# adjusted capacity of each gcell edge
proc overflow {report_file} {
  set tracks 0
  set edges 0
  if {[file exists $report_file]} {
    set channel [open $report_file]
    foreach line [split [read $channel] \n] {
      if {[regexp {congestion:([0-9]+)} $line -> amount]} {
        incr tracks $amount
        incr edges
      }
    }
    close $channel
  }
  return [list $tracks $edges]
}

# Global route
# M2 and M3 keep a quarter of their tracks for pin access. The crossbar's
# east-west buses cross the banks and tables on M5 to M7, where few pins
# are, so those layers keep little back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.05
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
lassign [overflow $reports/congestion_repair.rpt] overflow_tracks overflow_edges
set report [open $reports/global_route.rpt w]
puts $report "overflow_tracks $overflow_tracks"
puts $report "overflow_edges $overflow_edges"
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
puts "global route: overflow of $overflow_tracks tracks on $overflow_edges gcell edges"

# Antennas
# ASAP7's LEF has no antenna rules and no diode cell, so the check normally
# finds nothing. It stays in the flow for a kit or LEF that has them.
set antenna_count [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 10
  check_antennas -report_file $reports/antenna_repair.rpt
}

save_checkpoint 6_global_route

# Detailed route
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_file
}
set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]

set report [open $reports/route.rpt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_violations $antenna_count"
close $report
puts "detailed route: $drc_count DRC violations, $antenna_count antenna violations"

save_checkpoint 7_route

# The checkpoint is kept for inspection, but the stage fails.
if {$drc_count > 0} {
  puts stderr "detailed route left $drc_count DRC violations"
  exit 1
}
