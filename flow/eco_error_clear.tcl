# Functional ECO on the recovered database: the error clear of release 1.1

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint 10_recovered
read_spef $results/10_recovered.spef
set block [ord::get_db_block]
set db [ord::get_db]

set before [dict create]
foreach {corner kind} {slow max fast min slow min} {
  dict set before $corner,$kind [sta::worst_slack -corner $corner -$kind]
}

# Patch
# flow/eco_patch.py lists the cells to add with their nets, the register and
# clock gate pins to move onto the new logic, and the cells left without loads.
source $::env(ECO_PATCH)
puts "eco: [llength $eco_added] cells to add, [llength $eco_reconnect] pins to move,\
  [llength $eco_removed] cells to remove"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

global_route -start_incremental

# Nets that lose or gain a pin are rerouted
set changed_nets [dict create]

foreach cell $eco_added {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [find_or_create_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set changed_nets $net_name 1
  }
}

# Clock gates are dont_touch for the repairs, and keep that after their enable moves
foreach move $eco_reconnect {
  lassign $move inst_name pin old_net new_net
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not $old_net"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [find_or_create_net $new_net]
  $inst setDoNotTouch $kept
  dict set changed_nets $old_net 1
  dict set changed_nets $new_net 1
}

# Dead cells go with their output nets
set removed_sites {}
foreach name $eco_removed {
  set inst [find_inst $name]
  lappend removed_sites [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach net_name [dict keys $changed_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed_nets $net_name
  }
}

# Placement
# Each new cell moves to the median place of the cells that it connects to,
# new ones included, over rounds that start from the placed cells alone. The
# median keeps a far driver of a reset or select net from pulling it away.
set added_insts {}
foreach cell $eco_added {
  lappend added_insts [find_inst [lindex $cell 0]]
}
set is_new [dict create]
foreach inst $added_insts {
  dict set is_new $inst 1
}
set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
          continue
        }
        if {[dict exists $is_new $peer] && ![dict exists $placed $peer]} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $added_insts {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# Legalization of the new cells alone
# The fillers within 8 um across and eight rows up and down of each new cell
# are taken up, every other cell is locked, and the legalizer moves only the
# new cells. The gaps between the cells there are mostly one or two sites
# wide, so a smaller window sent cells 16 um away to find room. Fillers that
# the new cells do not overlap then go back as they were, and the filler
# placer fills what is left, so the fill elsewhere keeps its implants.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc legalize_new {prefix} {
  global block db is_new fillers
  set window_x [expr {8 * [$block getDbUnitsPerMicron]}]
  set window_y [expr {8 * 270}]
  set freed {}
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    foreach new [dict keys $is_new] {
      lassign [$new getLocation] nx ny
      if {abs($fx - $nx) <= $window_x && abs($fy - $ny) <= $window_y} {
        lappend freed [list [$inst getName] [[$inst getMaster] getName] $fx $fy [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set restored 0
  foreach filler $freed {
    lassign $filler name master_name fx fy orient
    set master [$db findMaster $master_name]
    set x1 [expr {$fx + [$master getWidth]}]
    set y1 [expr {$fy + [$master getHeight]}]
    set clash 0
    foreach new [dict keys $is_new] {
      if {[overlaps [$new getBBox] $fx $fy $x1 $y1]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $fillers
  global_connect
  check_placement
  puts "eco: [llength $freed] fillers taken up, $restored put back"
}

# Sizing of the new logic
# The repair commands weigh every endpoint within their margin, and took back
# each change to the new cells, so the new cells are sized here one at a
# time. While setup at SS misses the target, each new cell on the worst path
# tries every drive strength and flavour of its function, and the one change
# that gains the most is kept, as long as hold at FF keeps its margin. Only
# new cells change, and the nets of every cell that changed are routed again.
proc twins {master_name} {
  global db dont_use_cells
  if {![regexp {^(.*?)x[0-9p]+(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> base]} {
    return {}
  }
  set found {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {$name eq $master_name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found $master
      }
    }
  }
  return $found
}

proc size_new {target hold_margin rounds} {
  global is_new changed_nets
  set changed [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set worst [sta::worst_slack -corner slow -max]
    if {$worst >= $target} {
      break
    }
    set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
    set best_gain 0.1
    set best {}
    foreach pin [[$path_end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || ![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![dict exists $is_new $inst]} {
        continue
      }
      set current [$inst getMaster]
      foreach master [twins [$current getName]] {
        $inst swapMaster $master
        set gain [expr {[sta::worst_slack -corner slow -max] - $worst}]
        set hold [sta::worst_slack -corner fast -min]
        if {$gain > $best_gain && $hold >= $hold_margin} {
          set best_gain $gain
          set best [list $inst $master]
        }
      }
      $inst swapMaster $current
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master
    $inst swapMaster $master
    dict set changed $inst 1
  }
  foreach inst [dict keys $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  puts [format "eco: %d cells sized, setup WNS %.1f ps, hold WNS %.1f ps" [dict size $changed] \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  return [dict size $changed]
}

# Routing of the changed nets
# They lose their wires and are routed again. Every other wire stays,
# although the detailed router may move a neighbour to clear a violation, so
# the wiring is compared afterwards in full.
proc route_changed {drc_report} {
  global block changed_nets
  foreach net_name [dict keys $changed_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed_nets] nets to route"
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set count 0
  if {[file exists $drc_report]} {
    set drc_file [open $drc_report]
    foreach line [split [read $drc_file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $drc_file
  }
  return $count
}

proc extract {name} {
  global results platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  read_spef $results/$name.spef
}

# First round, on placement estimates
# These read the enable net of the read pointer's clock gate, 50 um long, 13
# ps better than the routed and extracted one, so the sizing aims 25 ps past
# the clock. Hold keeps the 4 ps margin of the Vt recovery.
legalize_new ECO_FILLER_A_
size_new 25 4 60
legalize_new ECO_FILLER_B_
set drc_count [route_changed $reports/11_error_clear_drc.rpt]
extract 11_error_clear_first
puts [format "eco: first round, setup WNS %.1f ps" [sta::worst_slack -corner slow -max]]

# Second round, on the extraction
# A round that changes nothing leaves the routing as it is.
set routed_first [dict keys $changed_nets]
set changed_nets [dict create]
global_route -start_incremental
if {[size_new 10 4 60] > 0} {
  legalize_new ECO_FILLER_C_
  set drc_count [route_changed $reports/11_error_clear_drc.rpt]
} else {
  global_route -end_incremental
}
set added_insts [dict keys $is_new]
foreach net_name $routed_first {
  dict set changed_nets $net_name 1
}

# Checkpoint
save_checkpoint 11_error_clear
write_verilog -remove_cells {TAPCELL* FILLER*} $results/11_error_clear.v

# Parasitics and report
extract 11_error_clear

set report [open $reports/11_error_clear.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f before %.1f" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [dict get $before $corner,$kind]]
}
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "cells_added [llength $added_insts]"
puts $report "cells_from_patch [llength $eco_added]"
puts $report "cells_removed [llength $eco_removed]"
puts $report "nets_routed [dict size $changed_nets]"
puts $report "drc_violations $drc_count"
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report

# Paths through the new cells
set pins {}
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set report [open $reports/11_error_clear_paths.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  foreach path_end [find_timing_paths -through $pins -path_delay $kind -corner $corner \
                      -group_path_count 5 -endpoint_path_count 1] {
    puts $report [format "%s %s slack_ps %.1f endpoint %s" $corner $kind [expr {[$path_end slack] * 1e12}] \
      [get_full_name [$path_end pin]]]
  }
}
close $report

if {$drc_count > 0} {
  puts "eco: $drc_count DRC violations left"
  exit 1
}
foreach {corner kind} {slow max fast min slow min} {
  if {[sta::worst_slack -corner $corner -$kind] < 0} {
    puts "eco: negative $kind slack at $corner"
    exit 1
  }
}
