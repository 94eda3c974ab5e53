# Release 1.3, scratch session: routes the fix's branches and made nets in a
# database read from the trimmed DEF, with every other wire held
#
# The router keeps the wiring that a regular net has and adds branches to
# its new pins, so a net that gains pins keeps its wiring as it is. Every
# other net is made special, its shapes copied into special wiring. A net
# whose wiring is special while the net is not is routed whole and afresh,
# so that form is never used here. The tie nets stay regular too, so that
# the router may move what is left of them where it blocks the only way into
# a spare's pin. flow/splice_fix.py then takes the new wiring of these nets
# into the trimmed DEF.

source [file dirname [info script]]/setup.tcl
read_def $results/13_to_fabric_trimmed.def
source $::platform/setRC.tcl
set block [ord::get_db_block]

source $::env(TF_FIX_LIST)
set routed [dict create]
foreach entry $fix_nets {
  lassign $entry name kind added
  if {[llength $added] > 0 || $kind eq "tie"} {
    dict set routed $name $kind
  }
}

# Held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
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
puts "fix route: $held nets held, $shapes shapes copied"

set names {}
dict for {name kind} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "fix route: no regular net $name"
  }
  if {$kind eq "made" && [$net getWire] ne "NULL"} {
    error "fix route: made net $name has wiring"
  }
  lappend names [string map {[ \\[ ] \\]} $name]
}
puts "fix route: [dict size $routed] nets to route, [dict size [dict filter $routed value made]] of them made\
  and [dict size [dict filter $routed value tie]] tie nets"

# Layers
# The top routing layer stays at M7, because the router draws afresh any
# net with wire above its top layer, the clock leaf nets on M5 among them.
# The new wiring keeps to the fix's own layers by a per-net layer range
# instead (a hook of the layout tool), and flow/splice_fix.py holds it to
# them.
set_routing_layers -signal M2-M7 -clock M2-M7
set nets [get_nets $names]
if {[llength $nets] != [dict size $routed]} {
  error "fix route: [llength $nets] of [dict size $routed] nets found by name"
}
source $::env(LAYOUT_HOOKS)
hold_net_layers $::env(TF_ROUTE_LAYERS) $nets

global_route -verbose
set drc_report $reports/13_to_fabric_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $drc_report]} {
  error "fix route: the router wrote no DRC report"
}
set count 0
set drc_file [open $drc_report]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr count
  }
}
close $drc_file
puts "fix route: $count DRC violations"
write_def $results/13_to_fabric_scratch.def
if {$count > 0} {
  exit 1
}
