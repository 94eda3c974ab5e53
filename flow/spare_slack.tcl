# Setup slack at SS of every scan flip-flop's data pin, for the spare plan

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint $::env(SLACK_DESIGN)
read_spef $results/$::env(SLACK_DESIGN).spef

set out [open $::env(SLACK_LIST) w]
puts $out "# register slack_ps, setup at SS"
foreach inst [get_cells *] {
  if {![string match SDFH* [get_property $inst ref_name]]} {
    continue
  }
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  puts $out [format "%s %.1f" [get_full_name $inst] [get_property $pin slack_max]]
}
close $out
