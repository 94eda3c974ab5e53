# Picture of the routed design: two bits of the SRAM data buses over the other wires

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Macro data pins
# All bits of a bus pass through the same logic, so two bits (0 and 128, the
# first column of each half word) show the way of the whole bus and keep the
# picture readable.
set sample_bits {0 128}
set macros {}
set read_queue {}
set write_queue {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![regexp {^(rd_out|wd_in)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit]} {
      continue
    }
    if {$bit ni $sample_bits} {
      continue
    }
    if {$bus eq "rd_out"} {
      lappend read_queue $net
    } else {
      lappend write_queue $net
    }
  }
}

# A data bit reaches at most the 16 banks, so a net with more loads is a
# select or an enable. Those are left out of the cones.
set most_loads 16

# Read data, forward through logic to the first registers
set read_nets {}
while {[llength $read_queue] > 0} {
  set read_queue [lassign $read_queue net]
  set name [$net getName]
  if {[info exists traced($name)] || [$net getSigType] ne "SIGNAL" || [load_count $net] > $most_loads} {
    continue
  }
  set traced($name) 1
  lappend read_nets $name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![stops_cone $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend read_queue [$output getNet]
        }
      }
    }
  }
}

# Write data, back through logic to the last registers
set write_nets {}
while {[llength $write_queue] > 0} {
  set write_queue [lassign $write_queue net]
  set name [$net getName]
  if {[info exists traced($name)] || [$net getSigType] ne "SIGNAL" || [load_count $net] > $most_loads} {
    continue
  }
  set traced($name) 1
  lappend write_nets $name
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![stops_cone $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend write_queue [$input getNet]
        }
      }
    }
  }
}

if {[llength $macros] == 0 || [llength $read_nets] == 0 || [llength $write_nets] == 0} {
  error "no SRAM data nets found in $::env(PICTURE_DEF)"
}
puts "[llength $macros] macros, [llength $read_nets] read data nets, [llength $write_nets] write data nets"

# View
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set legend_y [expr {-0.04 * $height}]
set area [list [expr {-0.02 * $width}] [expr {-0.10 * $height}] [expr {1.02 * $width}] [expr {1.02 * $height}]]

gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#3c3c3c"
  }} \
  {gui::set_display_controls "Nets/Signal" visible true} \
  {gui::set_display_controls "Shape Types/Routing/*" visible true} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Misc/Labels" visible true} \
  {foreach net $read_nets {
    gui::highlight_net $net 0
  }} \
  {foreach net $write_nets {
    gui::highlight_net $net 1
  }} \
  {foreach inst $macros {
    gui::highlight_inst [$inst getName] 7
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_bank\[(\d+)\]} $name -> text]} {
      set text T
    }
    add_label -position [centre [$inst getBBox]] -color white -size 16 $text
  }} \
  {add_label -position [list 0 $legend_y] -anchor "left center" -color green -size 12 "SRAM read data"} \
  {add_label -position [list [expr {0.25 * $width}] $legend_y] -anchor "left center" -color yellow -size 12 "SRAM write data"} \
  {add_label -position [list [expr {0.50 * $width}] $legend_y] -anchor "left center" -color gray -size 12 "other nets, M5 to M7"} \
  {add_label -position [list 0 [expr {2.0 * $legend_y}]] -anchor "left center" -color gray -size 10 \
    "bits [join $sample_bits " and "] of every SRAM, T twiddle tables"} \
  {add_label -position [list $width [expr {2.0 * $legend_y}]] -anchor "right center" -color gray -size 10 \
    "$::env(PICTURE_DESIGN), drawn by flow/picture_routed.tcl"} \
  {save_image -area $area -width 800 $::env(PICTURE)} \
  exit] "\n"] false
