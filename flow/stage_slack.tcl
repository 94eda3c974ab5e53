# Worst setup slack at SS into each register group of the datapath, with
# propagated clocks and placement parasitics, on TRIAL_STAGE

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint $::env(TRIAL_STAGE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set groups {
  g_lane*lower_stage* g_lane*upper_stage* g_lane*multiply.partial* g_lane*multiply.group_*
  g_lane*multiply.full_product* g_lane*multiply.reduction_high* g_lane*multiply.difference*
  g_lane*multiply.product[* g_lane*upper_delay* u_twiddle.u_multiply.partial* u_twiddle.u_multiply.group_*
  u_twiddle.u_multiply.full_product* u_twiddle.twiddle* u_crossbar.west_held* u_crossbar.east_held*
  u_crossbar.upper_word* u_crossbar.lower_high* u_crossbar.lane_lower* u_crossbar.lane_upper*
  u_crossbar.assembly* u_emitter.stage_one* u_emitter.stage_two* u_emitter.out_data* u_emitter.g_skid*
}
set out [open $reports/stage_slack_$::env(TRIAL_STAGE).rpt w]
puts $out [format "%-36s %9s %9s" group registers worst_ps]
foreach group $groups {
  set cells [get_cells -quiet $group]
  set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $data_pins] == 0} {
    puts $out [format "%-36s %9d %9s" $group 0 -]
    continue
  }
  set path [find_timing_paths -path_delay max -corner slow -to $data_pins -group_path_count 1]
  puts $out [format "%-36s %9d %9.1f" $group [llength $cells] [get_property $path slack]]
}
close $out
