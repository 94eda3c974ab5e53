# Synthesis of garcinia_ntt at SS: gatesyn tools/synth.tcl OUT [SDC] [--units]
# Run from the project root. SDC defaults to constraints/func.sdc. --units
# keeps the units apart for a table of cells by unit, and that netlist serves
# the table only.

set top garcinia_ntt
set words [lsearch -all -inline -not $argv --*]
set out [lindex $words 0]
set sdc [expr {[llength $words] > 1 ? [lindex $words 1] : "constraints/func.sdc"}]
set by_unit [expr {"--units" in $argv}]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count 4

# Libraries
set liberty {}
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty $liberty
read_liberty [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x128.lib]

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram7_64x256.lef \
               $platform/lef/fakeram_256x128.lef]

# Cells that the layout can't take
# Every flop must be a DFFHQN, which the scan step swaps for its SDFH twin.
# Latches and falling-edge or asynchronous flops have no such twin.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_SL
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Threshold flavours
# All three are mapped, and each twin is priced by its leakage at half its
# area again for the leakiest. RVT then stays the default, LVT takes the paths
# that RVT misses and SLVT only those that LVT misses too.
set_layout_estimate -figures {leak_price 0.5}

# Units apart, for the table only
# Otherwise only the bank group muxes stay whole, so that each reduces its
# banks to one word beside them and the placer can keep it there.
if {$by_unit} {
  set_keep_hierarchy -all -across
} else {
  set_keep_hierarchy ntt_row_mux
}

# Registers as written
# Every register and its polarity stay, so that sign-off's RTL check and the
# equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# CLOCK_GATE_EXCEPT names registers that keep their multiplexer, such as a
# port register whose enable arrives too late for a gate.
set gate_except {}
if {[info exists env(CLOCK_GATE_EXCEPT)] && $env(CLOCK_GATE_EXCEPT) ne ""} {
  set gate_except [list -except $env(CLOCK_GATE_EXCEPT)]
}
set_clock_gating -cells ICGx1_ASAP7_75t_SL {*}$gate_except

# Sources
set sources {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(#|//).*} $line {}]]
  if {$line ne ""} { lappend sources $line }
}
close $list_file
read_rtl -top $top {*}$sources

# Constraints
# An SDC line that can't run is only a warning, so a missing clock stops here.
read_sdc -read_dir /opt/signoff $sdc
if {[catch {get_clocks clk} clocks] || [llength $clocks] == 0} {
  error "$sdc defines no clock clk"
}

# The port budgets count from the registers' clock, so the depth of the tree
# must neither help inputs nor hurt outputs.
set_clock_latency 0 [get_clocks clk]

# SYNTH_EFFORT high spends several times the run time on the critical paths
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort
write_hints $out/hints

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/timing.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# Vt mix
set flavours [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours macro
  }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
set report [open $out/reports/vt_mix.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $flavours $flavour]
  puts $report [format "%-8s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report [format "%-8s %8d" macros [dict get $flavours macro]]
close $report

# Registers by unit, and cells too where the units were kept
# A unit is the instance at the top that holds the cell: the first level of a
# kept name (a/b), or the path down to the first u_ instance in a flat one.
proc unit_of {name} {
  if {[string first / $name] >= 0} { return [lindex [split $name /] 0] }
  set path {}
  foreach level [lrange [split $name .] 0 end-1] {
    lappend path $level
    if {[string match u_* $level]} { return [join $path .] }
  }
  return top
}

foreach register [all_registers -cells] {
  if {[get_property $register is_macro]} continue
  incr unit_registers([unit_of [get_full_name $register]])
}
if {$by_unit} {
  foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    incr unit_cells($unit)
    if {![info exists unit_area($unit)]} { set unit_area($unit) 0.0 }
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
  }
}

set report [open $out/reports/units.txt w]
puts $report [format "%-24s %10s %8s %10s" unit registers cells area]
foreach unit [lsort -dictionary -unique [concat [array names unit_registers] [array names unit_cells]]] {
  set registers [expr {[info exists unit_registers($unit)] ? $unit_registers($unit) : 0}]
  if {$by_unit} {
    puts $report [format "%-24s %10d %8d %10.1f" $unit $registers $unit_cells($unit) $unit_area($unit)]
  } else {
    puts $report [format "%-24s %10d %8s %10s" $unit $registers - -]
  }
}
close $report
