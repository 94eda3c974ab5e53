# Spare cells, second session: routes the tie nets alone, in a scratch
# database read from the placed DEF
#
# Every other signal net is made special, its wires and vias copied into
# special wires shape by shape, so that the routers take them as fixed
# metal and route only the tie nets. flow/splice_nets.py then copies the tie
# nets' wiring from this session's DEF into the placed DEF; nothing else of
# this database is kept.

source [file dirname [info script]]/setup.tcl
read_def $results/12_spares_placed.def
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set block [ord::get_db_block]

set tie_nets [dict create]
source $::env(SPARE_LIST)
foreach tie $spare_ties {
  dict set tie_nets [lindex $tie 0] 1
}

# Held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $tie_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spare route: $held nets held, $shapes shapes copied"

foreach net_name [dict keys $tie_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "spare route: no regular net $net_name"
  }
}

global_route -verbose
set drc_report $reports/12_spares_route_drc.rpt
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
puts "spare route: $count DRC violations"
write_def $results/12_spares_scratch.def
if {$count > 0} {
  exit 1
}
