# Picture of the clock tree, from the clock pin to the registers and SRAMs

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

# Tree from the pin
# Repeaters carry a branch on, a clock gate starts a gated branch, and
# registers and SRAMs end it. The trunk is the chain of single-load nets
# from the pin to the root buffer.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "no clk pin in $::env(PICTURE_DEF)"
}
set trunk_nets {}
set tree_nets {}
set gated_nets {}
set clock_cells {}
set sinks 0
set queue [list [$clock_port getNet] trunk]
while {[llength $queue] > 0} {
  set queue [lassign $queue net kind]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$kind eq "trunk" && [llength $loads] > 1} {
    set kind tree
  }
  lappend ${kind}_nets [$net getName]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend clock_cells [$inst getName]
      lappend queue [[$inst findITerm GCLK] getNet] gated
    } elseif {[$master isBlock] || [$master isSequential]} {
      incr sinks
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend clock_cells [$inst getName]
      lappend queue [[$inst findITerm Y] getNet] $kind
    }
  }
}
if {$sinks == 0 || [llength $tree_nets] == 0} {
  error "the clock net of $::env(PICTURE_DEF) reaches no register"
}

# Trunk buffers, the last of them the root
set trunk_buffers {}
foreach name $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_buffers [$iterm getInst]
    }
  }
}

puts "[llength $trunk_nets] trunk nets, [llength $tree_nets] tree nets, [llength $gated_nets] gated nets,\
  [llength $clock_cells] clock cells, $sinks sinks"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# View
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set legend_y [expr {-0.04 * $height}]
set area [list [expr {-0.02 * $width}] [expr {-0.10 * $height}] [expr {1.02 * $width}] [expr {1.02 * $height}]]

gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Misc/Labels" visible true} \
  {foreach net $gated_nets {
    gui::highlight_net $net 5
  }} \
  {foreach net $tree_nets {
    gui::highlight_net $net 1
  }} \
  {foreach net $trunk_nets {
    gui::highlight_net $net 4
  }} \
  {foreach inst $clock_cells {
    gui::highlight_inst $inst 3
  }} \
  {foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_bank\[(\d+)\]} $name -> row]} {
      add_label -position [centre [$inst getBBox]] -color white -size 16 $row
    }
  }} \
  {add_label -position [centre [$clock_port getBBox]] -anchor "top left" -color red -size 12 clk} \
  {foreach inst $trunk_buffers {
    set text [expr {$inst eq [lindex $trunk_buffers end] ? "root" : "entry"}]
    add_label -position [centre [$inst getBBox]] -anchor "bottom left" -color red -size 12 $text
  }} \
  {add_label -position [list 0 $legend_y] -anchor "left center" -color red -size 12 "trunk"} \
  {add_label -position [list [expr {0.12 * $width}] $legend_y] -anchor "left center" -color yellow -size 12 "tree"} \
  {add_label -position [list [expr {0.24 * $width}] $legend_y] -anchor "left center" -color "#008000" -size 12 "gated branches"} \
  {add_label -position [list [expr {0.50 * $width}] $legend_y] -anchor "left center" -color magenta -size 12 "buffers and clock gates"} \
  {add_label -position [list $width [expr {2.0 * $legend_y}]] -anchor "right center" -color gray -size 10 \
    "$::env(PICTURE_DESIGN), drawn by flow/picture_clock.tcl"} \
  {save_image -area $area -width 800 $::env(PICTURE)} \
  exit] "\n"] false
