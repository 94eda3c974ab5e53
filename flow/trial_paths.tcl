# Trial timing of a placed database with its clock tree: propagated clocks,
# placement parasitics, every failing setup endpoint at the slow corner with
# its startpoint, and the worst paths in full

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint $::env(TRIAL_STAGE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set stage $::env(TRIAL_STAGE)
set limit [expr {[info exists ::env(TRIAL_PATHS)] ? $::env(TRIAL_PATHS) : 200000}]
set slack_max [expr {[info exists ::env(TRIAL_SLACK)] ? $::env(TRIAL_SLACK) : 0}]
report_checks -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -format summary > $reports/trial_${stage}_endpoints.rpt

# Classes, and the worst paths of each in full
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python -B [file dirname [info script]]/path_classes.py $reports/trial_${stage}_endpoints.rpt \
  --endpoints $reports/trial_${stage}_worst.tcl > $reports/trial_${stage}_classes.rpt
source $reports/trial_${stage}_worst.tcl
set paths [open $reports/trial_${stage}_paths.rpt w]
close $paths
foreach pin $trial_endpoints {
  report_checks -path_delay max -corner slow -to [get_pins $pin] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $reports/trial_${stage}_paths.rpt
}
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
  -slack_max 0 -format end > $reports/trial_${stage}_hold.rpt
set out [open $reports/trial_${stage}.rpt w]
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $out
