# Clock tree: corner trunk, one tree for registers and SRAMs, post-tree repair

source [file dirname [info script]]/setup.tcl
load_checkpoint 4_place

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, about what M2 gives. The
# tree runs on M4 to M7, so it is sized against M5 (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Clock sinks
# Register, clock gate and SRAM clock pins, whose extent places the root.
set sink_lx 1e9
set sink_ly 1e9
set sink_ux -1e9
set sink_uy -1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sink [$inst findITerm clk]
  } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
    set sink [$inst findITerm CLK]
  } else {
    continue
  }
  set box [$sink getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set sink_lx [expr {min($sink_lx, $x)}]
  set sink_ly [expr {min($sink_ly, $y)}]
  set sink_ux [expr {max($sink_ux, $x)}]
  set sink_uy [expr {max($sink_uy, $y)}]
}
set root_x [microns [expr {($sink_lx + $sink_ux) / 2}]]
set root_y [microns [expr {($sink_ly + $sink_uy) / 2}]]
puts [format "clock sinks span %.1f %.1f to %.1f %.1f um, root at %.1f %.1f" \
  [microns $sink_lx] [microns $sink_ly] [microns $sink_ux] [microns $sink_uy] $root_x $root_y]

# Clock cells
# The tree is SLVT throughout, so that the corner entry stays within the
# insertion limit. The Vt recovery must leave these cells alone.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_buffer BUFx24_ASAP7_75t_SL

# Trunk
# One buffer just inside the corner drives a wide wire to the root buffer in
# the middle of the sinks, and the tree is built from there. The router takes
# the wide rule onto M6 and M7 by itself.
set pin_x [microns [[$clock_port getBBox] xCenter]]
set pin_y [microns [[$clock_port getBBox] yCenter]]
set core [$block getCoreArea]
set entry_x [expr {max($pin_x, [microns [$core xMin]] + 2.0)}]
set entry_y [expr {min($pin_y, [microns [$core yMax]] - 2.0)}]

set entry [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$clock_net getName]] \
  -location [list $entry_x $entry_y] -buffer_name clock_entry_buffer -net_name clock_trunk_in]
set entry_inst [$block findInst [get_full_name $entry]]
set trunk_net [[$entry_inst findITerm Y] getNet]
set root [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$trunk_net getName]] \
  -location [list $root_x $root_y] -buffer_name clock_root_buffer -net_name clock_trunk]
set root_inst [$block findInst [get_full_name $root]]
set trunk_net [[$entry_inst findITerm Y] getNet]

# M6 and M7 take only the widths of their LEF width table (0.032, 0.16 um and
# up), and the router draws any other width at the minimum. The trunk gets
# 0.16 um, the first width above double, with the spacing that width needs.
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 0.16 M8:M9 *1} -spacing {M1:M5 *1 M6:M7 0.072 M8:M9 *1}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
detailed_placement
foreach inst [list $entry_inst $root_inst] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [list [get_cells [$entry_inst getName]] [get_cells [$root_inst getName]]]
set_dont_touch [list [get_nets [$clock_net getName]] [get_nets [$trunk_net getName]]]

# Small gated branches
# The tree builder can leave a clock gate with ten registers or fewer driving
# them directly, which sign-off does not accept as a built tree. Such a gate
# gets one clock buffer of its own, before the tree so that the builder
# balances it, and again after the tree for any that it left bare.
proc buffer_bare_gates {most_loads} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set buffered 0
    set loads 0
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffered 1
        }
      }
    }
    if {!$buffered && $loads <= $most_loads} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$gated_net getName]] \
        -buffer_name clock_gate_buffer -net_name clock_gate_leaf
      incr count
    }
  }
  if {$count > 0} {
    detailed_placement
  }
  return $count
}

puts "clock gates buffered before the tree: [buffer_bare_gates 10]"

# Tree
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
  -max_skew 30 -apply_ndr root_only
puts "clock gates buffered after the tree: [buffer_bare_gates 1000000]"

# Post-tree constraints
# Port budgets count from the mean arrival at the registers, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

# Clock cells
# Buffers and gates of the tree are marked dont_touch in the database, which
# keeps later repairs and the Vt recovery off them.
set tree_cells 0
set nets [list [$clock_port getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "clock tree cells: $tree_cells"

# Reports
file delete $reports/cts_latency.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $reports/cts_latency.rpt
  report_clock_skew -corner $corner >> $reports/cts_latency.rpt
}
report_cts -out_file $reports/cts.rpt
set report [open $reports/cts_timing.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $report
report_worst_slack -max
report_worst_slack -min
report_tns -max

save_checkpoint 5_cts
