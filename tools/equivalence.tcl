# Proves a netlist of garcinia_ntt equal to the RTL:
#   tclsh tools/equivalence.tcl NETLIST HINTS WORK
# NETLIST may be the synthesized or a scan-stitched layout netlist, HINTS the
# hints folder of the synthesis that it came from, WORK a scratch folder.

lassign $argv netlist hints work
set top garcinia_ntt
set platform $env(FLOW_HOME)/platforms/asap7

# The checker refuses paths through links and inputs in its own folder, so
# the inputs go one folder below the real path of WORK.
file mkdir $work
set work [exec readlink -f $work]
file delete -force $work/in
file mkdir $work/in
file copy $hints $work/in/hints

# Libraries, as synthesis reads them
set liberty {}
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
lappend liberty $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x128.lib

# Reference from the RTL, without the scan outputs
set sources {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(#|//).*} $line {}]]
  if {$line ne ""} { lappend sources $line }
}
close $list_file
set library_words {}
foreach file $liberty { lappend library_words --lib $file }
exec gatesyn ref --top $top {*}$library_words --remove-port scan_out \
  --findings $work/in/reference.findings -o $work/in/reference.v {*}$sources >@ stdout 2>@ stderr

# Netlist without the scan outputs
# The chains end on scan_out, which the reference no longer has, so the port
# becomes an internal wire of a copy.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
  error "no module $top in $netlist"
}
set header [string range $text {*}$ports]
set header [regsub {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header {}]
set text [string replace $text {*}$ports $header]
set text [regsub {\moutput(\s+(\[[^]]*\])?\s*scan_out\s*;)} $text {wire\1}]
set file [open $work/in/netlist.v w]
puts -nonewline $file $text
close $file

# An x of the RTL may take any value only where the reference reports one.
set golden_x free
set findings [open $work/in/reference.findings]
foreach line [split [read $findings] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v'\]"
puts $job "  - \['in/netlist.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $liberty {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/hints'\]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
close $job

# Only exit 0 is a proof. A difference (1) and no answer (2) are passed on.
cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} { exit [lindex $code 2] }
  error $message
}
