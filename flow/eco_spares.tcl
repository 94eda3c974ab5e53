# Spare cells of release 1.2 on the error clear layout, first session: places
# the spares and their tie cells over fill and connects the tie nets
#
# flow/spare_plan.py chose every place on free sites (fill), so no cell of
# the start moves. The fillers under a spare are taken up; where a spare
# covers only part of one, the rest of its sites get fillers of the same
# flavour, so that the fill keeps its implants. The tie nets stay unrouted
# here: flow/spare_route.tcl routes them with every other net held.

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set base [expr {[info exists ::env(SPARE_BASE)] ? $::env(SPARE_BASE) : "11_error_clear"}]
load_checkpoint $base
read_spef $results/$base.spef
set block [ord::get_db_block]
set db [ord::get_db]

set report [open $reports/12_spares_before.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  puts $report [format "%s %s wns_ps %.1f" $corner $kind [sta::worst_slack -corner $corner -$kind]]
}
close $report

source $::env(SPARE_LIST)
puts "spares: [llength $spares] cells, [llength $spare_ties] tie nets"

# Fillers by row
set row_fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend row_fillers $y $inst
  }
}

# Spares
set taken 0
set leftovers {}
set spans [dict create]
foreach spare $spares {
  lassign $spare name master_name x y orient net_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set kept {}
  if {[dict exists $row_fillers $y]} {
    foreach filler [dict get $row_fillers $y] {
      lassign [$filler getLocation] fx fy
      set fm [$filler getMaster]
      set fx1 [expr {$fx + [$fm getWidth]}]
      if {$fx < $x1 && $fx1 > $x} {
        regexp {_(R|L|SL)$} [$fm getName] -> flavor
        lappend leftovers [list $y $fx $fx1 $flavor [$filler getOrient]]
        odb::dbInst_destroy $filler
        incr taken
      } else {
        lappend kept $filler
      }
    }
    dict set row_fillers $y $kept
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend spans $y [list $x $x1]
}

# Any site that the overlapped fillers covered and no spare does gets a
# filler of the same flavour: the two-site one where two sites are free
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set refilled 0
foreach leftover $leftovers {
  lassign $leftover y fx fx1 flavor orient
  for {set sx $fx} {$sx < $fx1} {incr sx $site} {
    set covered 0
    foreach span [dict get $spans $y] {
      if {$sx >= [lindex $span 0] && $sx < [lindex $span 1]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$flavor] FILLER_S_$refilled]
    $inst setOrient $orient
    $inst setLocation $sx $y
    $inst setPlacementStatus PLACED
    dict lappend spans $y [list $sx [expr {$sx + $site}]]
    incr refilled
  }
}
puts "spares: $taken fillers taken up, $refilled one-site fillers put back"

# Tie nets: every input of each spare of a group on the group's tie cell
set inputs 0
foreach tie $spare_ties {
  lassign $tie net_name tie_name
  if {[$block findNet $net_name] ne "NULL"} {
    error "spares: net $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  set tie_inst [$block findInst $tie_name]
  set output {}
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output $iterm
    }
  }
  if {[llength $output] != 1} {
    error "spares: $tie_name has [llength $output] outputs"
  }
  [lindex $output 0] connect $net
}
foreach spare $spares {
  lassign $spare name master_name x y orient net_name
  set inst [$block findInst $name]
  if {[string match TIE* $master_name]} {
    $inst setDoNotTouch 1
    continue
  }
  set net [$block findNet $net_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
      incr inputs
    }
  }
  $inst setDoNotTouch 1
}
foreach tie $spare_ties {
  [$block findNet [lindex $tie 0]] setDoNotTouch 1
}
puts "spares: $inputs inputs tied"

global_connect
check_placement
write_db $results/12_spares_placed.odb
write_def $results/12_spares_placed.def
