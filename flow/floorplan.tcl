# Floorplan: outline from the netlist, macros by query, taps and pins

source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design garcinia_ntt
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Outline
set utilization 0.62
set aspect 1.3
set core_margin 2.16
set site_width 0.054
set row_height 0.27

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE_AREA and CORE_AREA (lx ly ux uy in um, as the flow's variables of the
# same names) fix the outline, so that another netlist takes the same place
# on the die. Without them the core follows the netlist as above.
set fixed_outline [expr {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""}]
if {$fixed_outline} {
  if {![info exists ::env(CORE_AREA)] || [llength $::env(CORE_AREA)] != 4 || [llength $::env(DIE_AREA)] != 4} {
    error "DIE_AREA and CORE_AREA need four coordinates each"
  }
  lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  if {$die_lx != 0 || $die_ly != 0} {
    error "DIE_AREA must start at 0 0"
  }
  set core_width [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]
  set core_area [expr {$core_width * $core_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
  set core_lx $core_margin
  set core_ly $core_margin
  set core_ux [expr {$core_lx + $core_width}]
  set core_uy [expr {$core_ly + $core_height}]
  set die_ux [expr {$core_ux + $core_margin}]
  set die_uy [expr {$core_uy + $core_margin}]
}

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro grid
# Origins snap to 0.432 um in x, on both the site and the M5 track grid.
# The fakeram pins sit 0.012 um above a 0.048 um step from the macro's
# lower edge, so an origin on the 0.048 um step puts them on the M4 tracks.
# Flipped in y (MX, R180) they land 0.024 um off, and the origin moves by
# that much.
set snap_x 0.432
set snap_y 0.048
set flip_offset 0.024
set halo 2.0

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set placed_macros {}
proc put_macro {inst x y orient} {
  global snap_x snap_y flip_offset placed_macros core_lx core_ly core_ux core_uy
  lassign [master_size [[$inst getMaster] getName]] width height
  set offset [expr {$orient in {MX R180} ? $flip_offset : 0.0}]
  set x [snap $x $snap_x]
  set y [expr {[snap [expr {$y - $offset}] $snap_y] + $offset}]
  if {$x < $core_lx} { set x [expr {$x + $snap_x}] }
  if {$y < $core_ly} { set y [expr {$y + $snap_y}] }
  if {$x + $width > $core_ux} { set x [expr {$x - $snap_x}] }
  if {$y + $height > $core_uy} { set y [expr {$y - $snap_y}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros [list [$inst getName] $x $y $orient]
  return $x
}

# Banks by number
# The bank number is the first index after "bank" in the instance path, so
# the query follows the RTL's generate names without listing instances.
set banks {}
set tables {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> number]} {
      error "bank instance [$inst getName] carries no bank number"
    }
    lappend banks [list $number $inst]
  } elseif {$master eq "fakeram_256x128"} {
    lappend tables $inst
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 16 || [llength $tables] != 2} {
  error "expected 16 banks and 2 twiddle tables, found [llength $banks] and [llength $tables]"
}
proc bank {number} {
  return [lindex [lsearch -inline -integer -index 0 $::banks $number] 1]
}
lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeram_256x128] table_width table_height

# Edge rows
# Banks 0 to 5 stand along the north edge and 8 to 13 along the south
# edge, all with their pins east, so every gap between banks is the channel
# of exactly one bank (about 520 pins). Two banks' pins in one 12 um
# channel overflowed the global route at the channel mouths. Every bank
# steps east by the same whole number of grid pitches, and the row starts
# far enough east that the last channel, against the core's east edge, is
# no wider than the others. The north row is flipped in y so that every
# bank's clock pin lies on the band side.
set row_gap [expr {($core_width - 6 * $bank_width) / 6}]
set step [expr {floor(($bank_width + $row_gap) / $snap_x) * $snap_x}]
set leftover [expr {$core_width - 5 * $step - $bank_width}]
set row_offset [expr {max(0.0, ceil(($leftover - ($step - $bank_width)) / $snap_x - 1e-6) * $snap_x)}]
set channel [expr {$step - $bank_width}]
set last_channel [expr {$leftover - $row_offset}]
foreach width [list $channel $last_channel] {
  if {$width < 8.0 || $width > 12.0} {
    error "edge row channels of [format %.2f $width] um are outside 8 to 12 um"
  }
}
set north_y [expr {$core_uy - $bank_height}]
set south_y $core_ly
foreach {y orient first} [list $north_y R180 0 $south_y MY 8] {
  for {set i 0} {$i < 6} {incr i} {
    set x [expr {$core_lx + $row_offset + $i * $step}]
    put_macro [bank [expr {$first + $i}]] $x $y $orient
  }
}

# Band pairs
# Banks 6 and 7 stand west of the lanes and 14 and 15 east of them, one
# above the other with both pin edges toward the lanes, so each pair's
# channel is the strip between it and the lanes. The ingress and the
# emitter keep a strip of edge_unit_width at their edges for port logic.
# The two banks of a pair can't abut with both pin columns on track, so
# they stand about 1 um apart.
set edge_unit_width 30.0
set stack_gap 1.0
set band_center [expr {($core_ly + $core_uy) / 2}]
set lower_y [expr {$band_center - $stack_gap / 2 - $bank_height}]
set upper_y [expr {$band_center + $stack_gap / 2}]
set west_x [expr {$core_lx + $edge_unit_width}]
set east_x [expr {$core_ux - $edge_unit_width - $bank_width}]
put_macro [bank 6] $west_x $lower_y MY
put_macro [bank 7] $west_x $upper_y R180
put_macro [bank 14] $east_x $lower_y R0
put_macro [bank 15] $east_x $upper_y MX

# Twiddle tables
# The two tables stand back to back at the middle of the band, low table
# west, with their pins facing the lanes on either side.
set tables [lsort -command {apply {{a b} {
  expr {[string match *low* [$b getName]] - [string match *low* [$a getName]]}
}}} $tables]
set core_center_x [expr {($core_lx + $core_ux) / 2}]
set table_y [expr {$band_center - $table_height / 2}]
set low_x [expr {$core_center_x - $table_width - $stack_gap / 2}]
put_macro [lindex $tables 0] $low_x $table_y R0
put_macro [lindex $tables 1] [expr {$low_x + $table_width + $stack_gap}] $table_y MY

# Fit check
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    error "[$inst getName] at $lx $ly $ux $uy leaves the core"
  }
  foreach other $boxes {
    lassign $other name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] $lx $ly $ux $uy]
}
set band_gap [expr {$north_y - ($upper_y + $bank_height)}]
if {$band_gap < 2 * $halo} {
  error "band pairs leave [format %.2f $band_gap] um to the edge rows, below two halos"
}

# Rows and taps
# Row pieces under 14 um beside a macro would get no tap, so they are
# dropped, which also keeps cells out of the pin channels.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# West and east pins
# Edge pins sit on every fourth M4 track, in the order of the hash-engine
# pin list from north to south, centred on the edge.
set pin_pitch [expr {0.048 * 4}]
proc place_column {names x} {
  global core_ly core_uy pin_pitch
  set top [expr {($core_ly + $core_uy) / 2 + ([llength $names] - 1) * $pin_pitch / 2}]
  set y [expr {floor(($top - 0.012) / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

place_column [concat in_valid in_ready in_type in_error [bus in_data 255 0]] 0
place_column [concat out_valid out_ready out_last out_dest [bus out_data 255 0]] $die_ux

# North and south pins
# The clock enters at the northwest corner, with reset and the scan enable
# beside it. The chain pins are spread evenly along the north and south
# edges, west to east, so the chains can be cut into strips by x.
proc track_x {x} {
  return [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
}
place_pin -pin_name clk -layer M5 -location [list [track_x 4.0] $die_uy] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [track_x 6.0] $die_uy] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [track_x 8.0] $die_uy] -force_to_die_boundary
set chains 20
set chain_pitch [expr {$core_width / $chains}]
for {set n 0} {$n < $chains} {incr n} {
  set x [track_x [expr {$core_lx + ($n + 0.5) * $chain_pitch}]]
  place_pin -pin_name "scan_in\[$n\]" -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$n\]" -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Report
set lines [list Outline \
  [format "  standard cells   %10.1f um2" $cell_area] \
  [format "  macros           %10.1f um2 (%d)" $macro_area [llength $macros]] \
  [expr {$fixed_outline ? [format "  core fixed       %10.1f um2" $core_area] \
    : [format "  core at %.0f %%    %10.1f um2" [expr {$utilization * 100}] $core_area]}] \
  [format "  core             %.3f x %.3f um" $core_width $core_height] \
  [format "  die              %.3f x %.3f um" $die_ux $die_uy] \
  [format "  utilization      %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "  band clearance   %.2f um" $band_gap] \
  Macros]
foreach entry [lsort -index 0 -dictionary $placed_macros] {
  lappend lines [format "  %-48s %8.3f %8.3f %s" {*}$entry]
}
set report [open $reports/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_checkpoint 1_floorplan
