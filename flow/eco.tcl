# Timing ECO on the routed database: repair with extracted parasitics, reroute the touched nets

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# Rounds
# The first round starts from the finished layout and aims 15 ps past the
# clock. Its reroute moves the parasitics again, so a second round starts
# from the first one's extraction and aims 5 ps past it.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set start 8_final
  set finish 9_eco_first
  set margin 15
} else {
  set start 9_eco_first
  set finish 9_eco
  set margin 5
}
load_checkpoint $start
read_spef $results/$start.spef
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min

# Starting point
# Each cell's master and place are kept, so that the nets of every new,
# resized or moved cell can be found after the repair.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}


# Repair
# The few paths left are worth more than the area they cost, so the repair
# is told to pay up to 20% of area for 1% of the period.
set_opt_config -area_per_period 20
global_route -start_incremental
repair_timing -setup -setup_margin $margin
repair_timing -hold -hold_margin 5

# Only new and resized cells move: every cell that the repair left as it
# was is locked around the legalization and freed after it. Locking before
# the repair would also stop it from resizing them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Touched nets
# Their old wires no longer fit the pins, so they are taken up and routed
# again, and every other wire stays as it is.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: $touched nets taken up for rerouting"
global_route -end_incremental

# Detailed route of the touched nets
file delete $reports/${finish}_drc.rpt
detailed_route -output_drc $reports/${finish}_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set drc_count 0
if {[file exists $reports/${finish}_drc.rpt]} {
  set drc_file [open $reports/${finish}_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $drc_file
}

# Fill
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

save_checkpoint $finish
write_verilog -remove_cells {TAPCELL* FILLER*} $results/$finish.v

# Parasitics and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$finish.spef
read_spef $results/$finish.spef

set report [open $reports/$finish.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f" $corner $kind [sta::worst_slack -corner $corner -$kind]]
}
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "nets_rerouted $touched"
puts $report "drc_violations $drc_count"
close $report

if {$drc_count > 0} {
  puts "eco left $drc_count DRC violations"
  exit 1
}
