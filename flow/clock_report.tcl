# Clock insertion delay and skew at every sink of clk, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(LAYOUT_DIR)
set reports [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : $results}]/reports
file mkdir $reports
set design [expr {[info exists ::env(CLOCK_DESIGN)] ? $::env(CLOCK_DESIGN) : "8_final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set insertion_limit 380.0
set skew_limit 60.0

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram7_64x256 fakeram_256x128}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib*]
  }
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}

read_def $results/$design.def
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Parasitics
# The extracted SPEF of the final layout where there is one, otherwise an
# estimate from the placement with the clock wires taken as M5.
if {[file exists $results/$design.spef]} {
  read_spef $results/$design.spef
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

# Insertion delay is the physical figure that neighboring engines are matched
# to, so it is read without the OCV derates of the constraints.
unset_timing_derate

# Clock network
# Walk the tree from the port. Buffers and inverters pass the walk on, clock
# gates are sinks that pass it on, and every other clock pin is a leaf sink.
set block [ord::get_db_block]
set cell_kinds {}
set clock_gates {ICG*}
proc cell_kind {master} {
  global cell_kinds clock_gates
  set name [$master getName]
  if {[dict exists $cell_kinds $name]} {
    return [dict get $cell_kinds $name]
  }
  set kind register
  if {[$master isBlock]} {
    set kind sram
  } else {
    foreach pattern $clock_gates {
      if {[string match $pattern $name]} {
        set kind gate
      }
    }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$kind eq "register" && $lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
      }
    }
  }
  dict set cell_kinds $name $kind
  return $kind
}

set sinks {}
set nets [list [[$block findBTerm clk] getNet]]
set buffers 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$kind eq "buffer"} {
        incr buffers
      } else {
        lappend sinks [list $kind $pin_name]
      }
      if {$kind eq "buffer" || $kind eq "gate"} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}

# Latency at each sink
set registers [dict create]
set count [dict create register 0 sram 0 gate 0]
set first [dict create]
set last [dict create]
set lines {}
foreach sink $sinks {
  lassign $sink kind pin_name
  set pin [get_pins $pin_name]
  set pin_name [get_full_name $pin]
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || $latency > 1e6} {
    puts stderr "no clock arrival at $pin_name"
    exit 1
  }
  dict incr count $kind
  if {![dict exists $first $kind] || $latency < [lindex [dict get $first $kind] 0]} {
    dict set first $kind [list $latency $pin_name]
  }
  if {![dict exists $last $kind] || $latency > [lindex [dict get $last $kind] 0]} {
    dict set last $kind [list $latency $pin_name]
  }
  if {$kind eq "register"} {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $latency
  }
  lappend lines [format "%-6s %8.1f  %s" $kind $latency $pin_name]
}

# Skew counts the leaves that capture data: registers and SRAM clock pins.
# A clock gate's own pin is early by the gate and its branch, which the gating
# check covers, so gates only count towards the insertion figure.
set latest -1e9
set earliest 1e9
foreach kind {register sram gate} {
  if {[dict exists $last $kind]} {
    set latest [expr {max($latest, [lindex [dict get $last $kind] 0])}]
  }
  if {$kind ne "gate" && [dict exists $first $kind]} {
    set earliest [expr {min($earliest, [lindex [dict get $first $kind] 0])}]
  }
}
set skew [expr {$latest - $earliest}]

# Port registers against the mean arrival
# scan_en is left out because it reaches every register, while its mode
# holds it constant.
set total 0.0
dict for {name latency} $registers {
  set total [expr {$total + $latency}]
}
set mean [expr {$total / max(1, [dict size $registers])}]
set port_pins [concat \
  [get_fanout -from [delete_from_list [all_inputs] [get_ports {clk scan_en}]] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_cells {}
foreach pin $port_pins {
  if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
    lappend port_cells [get_full_name $cell]
  }
}
set port_low 1e9
set port_high -1e9
set port_count 0
foreach name [lsort -unique $port_cells] {
  if {[dict exists $registers $name]} {
    set offset [expr {[dict get $registers $name] - $mean}]
    set port_low [expr {min($port_low, $offset)}]
    set port_high [expr {max($port_high, $offset)}]
    incr port_count
  }
}

# Report
set report [open $reports/clock_${design}_$corner.rpt w]
set summary {}
lappend summary "corner $corner, $parasitics parasitics, no derates, rising edge of clk, times in ps"
lappend summary [format "sinks: %d registers, %d SRAM clock pins, %d clock gates; %d tree buffers and inverters" \
  [dict get $count register] [dict get $count sram] [dict get $count gate] $buffers]
foreach {kind title} {register registers sram "SRAM clock pins" gate "clock gates"} {
  if {[dict exists $first $kind]} {
    lassign [dict get $first $kind] low low_pin
    lassign [dict get $last $kind] high high_pin
    lappend summary [format "%-16s %7.1f to %7.1f  (earliest %s, latest %s)" $title $low $high $low_pin $high_pin]
  }
}
lappend summary [format "insertion_ps %.1f (limit %.0f)" $latest $insertion_limit]
lappend summary [format "skew_ps %.1f (limit %.0f)" $skew $skew_limit]
lappend summary [format "mean register arrival %.1f; %d port registers from %+.1f to %+.1f of it" \
  $mean $port_count $port_low $port_high]
foreach line $summary {
  puts $line
  puts $report $line
}
puts $report ""
foreach line [lsort -real -index 1 $lines] {
  puts $report $line
}
close $report

set failed 0
if {$latest > $insertion_limit} {
  puts stderr [format "clock insertion %.1f ps at %s is over %.0f ps" $latest $corner $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts stderr [format "clock skew %.1f ps at %s is over %.0f ps" $skew $corner $skew_limit]
  set failed 1
}
if {[dict get $count sram] != 18} {
  puts stderr "expected 18 SRAM clock pins on the tree, found [dict get $count sram]"
  set failed 1
}
exit $failed
