# Scan flop swap: every DFFHQN and DFFLQN becomes its SDFH or SDFL twin

source [file dirname [info script]]/setup.tcl
load_checkpoint 2_pdn

# The twins keep D, CLK and QN and the drive strength and flavor, so the
# function is unchanged while SE is low. SE and SI stay open until the
# chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend missing $name
    continue
  }

  # The twin has more pins, which swapMaster refuses, so the flop is
  # rebuilt under its own name with its nets carried over.
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
if {[llength $missing] > 0} {
  error "no scan twin for [lsort -unique $missing]"
}

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "not swapped: [$inst getName] ([$master getName])"
    incr left
  }
}

set report [open $reports/scan_swap.rpt w]
puts $report "swapped flops   $swapped"
puts $report "other registers $left"
close $report
puts "swapped $swapped flops, $left other registers left"

save_checkpoint 3_scan
