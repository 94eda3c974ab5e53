# Setup and hold of every path from scan_en, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set report_file $::env(SCAN_EN_REPORT)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram7_64x256 fakeram_256x128}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib*]
  }
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(SCAN_EN_DEF)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Endpoints by kind
# A path from scan_en ends at a scan flip-flop's SE, a clock gate's SE or,
# through the enable gating of a wrapper, at an SRAM pin.
proc endpoint_kind {pin} {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match SDF* $cell]} {
    return scan_flop
  } elseif {[string match ICG* $cell]} {
    return clock_gate
  } elseif {[string match fakeram* $cell]} {
    return sram
  }
  return other
}

set kinds {scan_flop clock_gate sram other}
set missing {}
set out [open $report_file w]
puts $out [format "%-6s %-5s %-11s %9s %10s  %s" corner check endpoint paths worst_ps "worst endpoint"]
foreach {check delay} {setup max hold min} {
  foreach kind $kinds {
    dict set count $kind 0
    dict set worst $kind ""
    dict set where $kind ""
  }
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set kind [endpoint_kind $pin]
    set slack [get_property $path slack]
    dict incr count $kind
    if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
      dict set where $kind [get_full_name $pin]
    }
  }
  # Every kind but other must be reached
  foreach kind {scan_flop clock_gate sram} {
    if {[dict get $count $kind] == 0} {
      lappend missing "no $check path to a $kind"
    }
  }
  foreach kind $kinds {
    set value [dict get $worst $kind]
    set text [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
    puts $out [format "%-6s %-5s %-11s %9d %10s  %s" $process $check $kind [dict get $count $kind] $text \
      [dict get $where $kind]]
  }
}
close $out
if {$missing ne ""} {
  puts "Error: scan_en not timed: [join $missing {, }]"
  exit 1
}
