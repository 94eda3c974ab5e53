# Scan stitching by location, with the scan_en tree and clock gate enables

set block [ord::get_db_block]
set db [ord::get_db]
set chains 20
set group_size 24
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set chain_buffer [$db findMaster BUFx8_ASAP7_75t_R]
set lockup_latch [$db findMaster DLLx1_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Removes a cell whose outputs drive nothing, and then any driver that
# drove only that cell, such as the buffers and ties behind a scan_out port.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock of a register, traced back through clock gates and buffers to
# the net where it starts.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flops by strip
# Scan flops are sorted west to east and cut into 20 strips of equal count,
# so chain n lies under its own scan_in[n] and scan_out[n] pins. Within a
# strip the chain runs north to south.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

set chain_report [open $reports/scan_chains.rpt w]
puts $chain_report [format "%-6s %6s %7s  %s" chain flops lockups "first .. last"]
set scan_en_net [port_net scan_en]
set lockups 0
set enable_loads 0
for {set n 0} {$n < $chains} {incr n} {
  set first [expr {$n * $count / $chains}]
  set last [expr {($n + 1) * $count / $chains - 1}]
  set strip [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]

  # Chain
  set net [port_net "scan_in\[$n\]"]
  set previous ""
  set chain_lockups 0
  foreach entry $strip {
    set inst [lindex $entry 0]
    if {$previous ne "" && [clock_root $previous] ne [clock_root $inst]} {
      # A chain that crosses into another clock gets a latch that holds the
      # bit for half a cycle, so skew between the clocks can't break hold.
      lassign [center $inst] x y
      set latch [new_cell $lockup_latch "scan_lockup_${n}_$chain_lockups" $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [new_net "scan_lockup_${n}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net "scan_[$inst getId]_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
  }

  # Chain output
  # The RTL ties scan_out low. That driver is cut off and removed, and the
  # port takes the last flop's QN through a buffer.
  set out_net [port_net "scan_out\[$n\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  lassign [center [lindex $strip end 0]] x y
  set out_buffer [new_cell $leaf_buffer "scan_out_buffer_$n" $x $y]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net

  # Enable tree
  # One buffer drives the strip and feeds a leaf buffer for every 24 flops
  # along the chain, so scan_en reaches every SE pin in three levels.
  lassign [center [lindex $strip [expr {[llength $strip] / 2}] 0]] x y
  set strip_buffer [new_cell $chain_buffer "scan_en_strip_buffer_$n" $x $y]
  [$strip_buffer findITerm A] connect $scan_en_net
  set strip_net [new_net "scan_en_strip_$n"]
  [$strip_buffer findITerm Y] connect $strip_net
  for {set start 0} {$start < [llength $strip]} {incr start $group_size} {
    set group [lrange $strip $start [expr {$start + $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign [center [lindex $entry 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $group]
    set leaf [new_cell $leaf_buffer "scan_en_leaf_buffer_${n}_$start" [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    [$leaf findITerm A] connect $strip_net
    set leaf_net [new_net "scan_en_leaf_${n}_$start"]
    [$leaf findITerm Y] connect $leaf_net
    foreach entry $group {
      [[lindex $entry 0] findITerm SE] connect $leaf_net
      incr enable_loads
    }
  }

  set lockups [expr {$lockups + $chain_lockups}]
  puts $chain_report [format "%-6d %6d %7d  %s .. %s" $n [llength $strip] $chain_lockups \
    [[lindex $strip 0 0] getName] [[lindex $strip end 0] getName]]
}

# Clock gates
# Every gate passes the clock while scan_en is high, so shift reaches the
# registers behind it. The ties that held SE low go with it.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set pin [$inst findITerm SE]
  set tie [$pin getNet]
  if {$tie ne "NULL"} {
    $pin disconnect
    set driver [$tie getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
  $pin connect $scan_en_net
}
set gates [llength $gates]

puts $chain_report ""
puts $chain_report "scan flops $count, lockup latches $lockups, SE pins $enable_loads, clock gates $gates"
close $chain_report
puts "stitched $count flops into $chains chains, $lockups lockup latches, $gates clock gates on scan_en"
