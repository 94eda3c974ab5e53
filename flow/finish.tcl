# Finishing: fill, final checkpoint, netlist and parasitics

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint 7_route

# Fill
# Plain fillers, no decap. The placer matches each gap to the Vt implant of
# the cells around it, so every flavor is listed. Every row must be full for
# the DRC deck, and the taps placed at the floorplan stay where they are.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

save_checkpoint 8_final

# Netlists
# The logical netlist leaves out taps and fillers, which have no function.
write_verilog -remove_cells {TAPCELL* FILLER*} $results/8_final.v
write_verilog -include_pwr_gnd $results/8_final_pg.v

# Parasitics
# Extraction drops the router's patches from the database, so it comes after
# the checkpoint and the database is not written again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_final.spef
read_spef $results/8_final.spef

# Reports
set report [open $reports/final.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f" $corner $kind [sta::worst_slack -corner $corner -$kind]]
}
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
close $report
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
