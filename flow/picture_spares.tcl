# Picture of the spare groups and the control registers over the placement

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

# Spare groups
# A group that holds a scan flip-flop is a flip-flop group, the others are
# gate groups. Each group's tie cell goes with its group.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g(\d+)_} $name -> group]} {
    continue
  }
  lappend spares $inst
  lappend members($group) $name
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop_group($group) 1
  }
}
set gate_cells {}
set flop_cells {}
set flop_centres {}
foreach group [array names members] {
  if {![info exists flop_group($group)]} {
    lappend gate_cells {*}$members($group)
    continue
  }
  lappend flop_cells {*}$members($group)
  set box [[$block findInst [lindex $members($group) 0]] getBBox]
  lappend flop_centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Control registers
# Names are matched without the DEF escapes, so that _data[ is seen as written.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_(ingress|sequencer|emitter)\.} $name]
      && [string match SDFH* [[$inst getMaster] getName]]
      && [string first {_data[} $name] < 0
      && !([info exists ::env(PICTURE_EXCLUDE)] && [regexp $::env(PICTURE_EXCLUDE) $name])} {
    lappend registers [$inst getName]
  }
}

puts "picture: [llength $spares] spare cells in [array size members] groups, [llength $gate_cells] in gate groups,\
  [llength $flop_cells] in flip-flop groups, [llength $registers] control registers"
if {[llength $gate_cells] == 0 || [llength $flop_cells] == 0 || [llength $registers] == 0} {
  error "no spare gates, spare flip-flops or control registers in $::env(PICTURE_DEF)"
}

# View
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set legend_y [expr {-0.04 * $height}]
set area [list [expr {-0.02 * $width}] [expr {-0.10 * $height}] [expr {1.02 * $width}] [expr {1.02 * $height}]]

# The cells are drawn as a faint density map, because the viewer leaves out
# cells smaller than a pixel and a row is a third of one at this width. A
# flip-flop group has only three cells, so it gets a marker as well.
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Misc/Labels" visible true} \
  {gui::set_display_controls "Heat Maps/Placement Density" visible true} \
  {gui::set_heatmap Placement Alpha 40} \
  {gui::set_heatmap Placement GridX 2} \
  {gui::set_heatmap Placement GridY 2} \
  {gui::set_heatmap Placement ShowLegend 0} \
  {foreach name $registers {
    gui::highlight_inst $name 1
  }} \
  {foreach name $gate_cells {
    gui::highlight_inst $name 2
  }} \
  {foreach name $flop_cells {
    gui::highlight_inst $name 3
  }} \
  {foreach centre $flop_centres {
    add_label -position $centre -anchor "center" -color magenta -size 14 "+"
  }} \
  {add_label -position [list 0 $legend_y] -anchor "left center" -color cyan -size 12 "spare gate groups"} \
  {add_label -position [list [expr {0.27 * $width}] $legend_y] -anchor "left center" -color magenta -size 12 \
    "spare flip-flop groups"} \
  {add_label -position [list [expr {0.58 * $width}] $legend_y] -anchor "left center" -color yellow -size 12 \
    "control registers"} \
  {add_label -position [list 0 [expr {2.0 * $legend_y}]] -anchor "left center" -color gray -size 10 \
    "cell density behind, SRAMs outlined"} \
  {add_label -position [list $width [expr {2.0 * $legend_y}]] -anchor "right center" -color gray -size 10 \
    "[file tail $::env(PICTURE_DEF)], drawn by flow/picture_spares.tcl"} \
  {save_image -area $area -width 800 $::env(PICTURE)} \
  exit] "\n"] false
