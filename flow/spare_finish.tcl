# Spare cells, third session: the database of release 1.2 from the spliced
# DEF, with its netlist, parasitics and report

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_def $results/12_spares_spliced.def
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set block [ord::get_db_block]

# dont_touch is not part of a DEF
source $::env(SPARE_LIST)
foreach spare $spares {
  [$block findInst [lindex $spare 0]] setDoNotTouch 1
}
foreach tie $spare_ties {
  [$block findNet [lindex $tie 0]] setDoNotTouch 1
}

save_checkpoint 12_spares
write_verilog -remove_cells {TAPCELL* FILLER*} $results/12_spares.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/12_spares.spef
read_spef $results/12_spares.spef

# Report
set before [dict create]
foreach line [split [string trim [read [open $reports/12_spares_before.rpt]]] \n] {
  dict set before "[lindex $line 0] [lindex $line 1]" [lindex $line 3]
}
set report [open $reports/12_spares.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f before %.1f" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [dict get $before "$corner $kind"]]
}
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "spares [llength $spares]"
puts $report "tie_nets [llength $spare_ties]"
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report

foreach {corner kind} {slow max fast min slow min} {
  if {[sta::worst_slack -corner $corner -$kind] < 0} {
    puts "spares: negative $kind slack at $corner"
    exit 1
  }
}
