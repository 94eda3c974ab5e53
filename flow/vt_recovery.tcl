# Vt recovery on the routed database: raise the threshold of cells with slack to spare

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_checkpoint 9_eco
read_spef $results/9_eco.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Margins
# The flow's slack was compared with sign-off's at the five worst endpoints
# of each check, on 9_eco and on a layout recovered with margins of 5 and 3 ps.
# The flow read setup at SS up to 5.6 ps optimistic (on a path from a bank SRAM
# whose nets sign-off extracts with about 7% more capacitance), hold at FF up
# to 1.5 ps optimistic and hold at SS up to 0.3 ps optimistic. The more paths
# the recovery brings near the margin, the larger the worst of these errors, so
# each margin is the largest error seen, rounded up, plus 2 ps.
set setup_margin 8
set hold_margin 4

# A cell is tried only if its own slack covers the margin and about one
# swap's delay, because candidates closer than that are nearly all taken back.
set swap_allowance 3
set batch_size 1000

set before [dict create]
foreach {corner kind} {slow max fast min slow min} {
  dict set before $corner,$kind [sta::worst_slack -corner $corner -$kind]
}

# Clock tree cells
set clock_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict set clock_cells $inst 1
    continue
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_cells $inst 1
    }
  }
}
puts "vt recovery: [dict size $clock_cells] clock tree cells kept"

# Next flavour up, or nothing
proc higher_master {inst} {
  global db dont_use_cells
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_SL$} $name {_L} target] && ![regsub {_L$} $name {_R} target]} {
    return ""
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $target]} {
      return ""
    }
  }
  set twin [$db findMaster $target]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc setup_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths under the margins, at SS for setup and at SS and FF for hold
proc failing_paths {} {
  global setup_margin hold_margin
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach corner {slow fast} {
    lappend paths {*}[find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 5000 -endpoint_path_count 1]
  }
  return $paths
}

# Swapped cells of the batch on a path, or loading one of its nets. A cell
# beside the path changes it through its input capacitance alone.
proc cells_on_path {path_end batch} {
  set found [dict create]
  foreach pin [[$path_end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $batch $inst]} {
        dict set found $inst 1
      }
    }
  }
  return [dict keys $found]
}

# Swaps
# SLVT cells go first, because a step from SLVT to LVT saves about ten times
# the leakage of one from LVT to RVT for the same slack. Each pass works in
# batches from the most slack down, and a cell taken back stays as it is.
set swaps [dict create]
set taken_back 0
foreach {pass flavour} {1 SL 2 L} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [dict exists $clock_cells $inst] || [$master getType] ne "CORE"
        || ![string match *_$flavour [$master getName]]} {
      continue
    }
    if {[higher_master $inst] eq ""} {
      continue
    }
    set slack [setup_slack $inst]
    if {$slack >= $setup_margin + $swap_allowance} {
      lappend candidates [list $slack $inst]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "vt recovery: pass $pass, [llength $candidates] candidates"

  set accepted 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [dict create]
    foreach entry [lrange $candidates $first [expr {$first + $batch_size - 1}]] {
      set inst [lindex $entry 1]
      if {[setup_slack $inst] < $setup_margin + $swap_allowance} {
        continue
      }
      dict set batch $inst [$inst getMaster]
    }
    dict for {inst master} $batch {
      $inst swapMaster [higher_master $inst]
    }

    # Take back the swaps on paths under the margins, and the whole rest of
    # the batch if that does not clear them in ten rounds.
    for {set round 1} {$round <= 10} {incr round} {
      set paths [failing_paths]
      if {[llength $paths] == 0} {
        break
      }
      set back {}
      foreach path_end $paths {
        lappend back {*}[cells_on_path $path_end $batch]
      }
      if {[llength $back] == 0 || $round == 10} {
        set back [dict keys $batch]
      }
      foreach inst [lsort -unique $back] {
        $inst swapMaster [dict get $batch $inst]
        dict unset batch $inst
        incr taken_back
      }
    }
    if {[llength [failing_paths]] > 0} {
      puts "vt recovery: batch at $first still fails after taking it back"
      exit 1
    }

    dict for {inst master} $batch {
      dict incr swaps "[$master getName] [[$inst getMaster] getName]"
      incr accepted
    }
    puts [format "vt recovery: pass %d, batch %d, %d kept, WNS %.1f ps" \
      $pass [expr {$first / $batch_size + 1}] [dict size $batch] [sta::worst_slack -corner slow -max]]
  }
  puts "vt recovery: pass $pass kept $accepted swaps"
}

# Checkpoint
# The flavours share their pins, so every wire, filler and tap stays.
save_checkpoint 10_recovered
write_verilog -remove_cells {TAPCELL* FILLER*} $results/10_recovered.v

# Parasitics and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_recovered.spef
read_spef $results/10_recovered.spef

set count [dict create SL_L 0 L_R 0]
dict for {pair number} $swaps {
  lassign $pair from to
  if {[string match *_SL $from]} {
    dict incr count SL_L $number
  } else {
    dict incr count L_R $number
  }
}

set report [open $reports/10_recovered.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f before %.1f" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [dict get $before $corner,$kind]]
}
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "setup_margin_ps $setup_margin"
puts $report "hold_margin_ps $hold_margin"
puts $report "swaps_slvt_to_lvt [dict get $count SL_L]"
puts $report "swaps_lvt_to_rvt [dict get $count L_R]"
puts $report "swaps_taken_back $taken_back"
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report

set report [open $reports/10_recovered_swaps.rpt w]
foreach pair [lsort [dict keys $swaps]] {
  puts $report "$pair [dict get $swaps $pair]"
}
close $report

foreach {corner kind margin} [list slow max $setup_margin fast min $hold_margin slow min $hold_margin] {
  if {[sta::worst_slack -corner $corner -$kind] < $margin} {
    puts "vt recovery: $corner $kind slack under $margin ps after extraction"
    exit 1
  }
}
