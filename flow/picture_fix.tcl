# Picture of the metal fix: its spares and the wiring of its nets over the placement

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

# Fix nets and spares, from the Tcl list of the fix map
source $::env(PICTURE_FIX)
set spares {}
foreach spare $fix_spares {
  lappend spares [lindex $spare 0]
}
set made {}
set changed {}
foreach entry $fix_nets {
  lassign $entry name kind
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name in $::env(PICTURE_DEF)"
  }
  if {$kind eq "made"} {
    lappend made $name
  } elseif {$kind ne "tie"} {
    lappend changed $name
  }
}

# Area round the spares and the nets' pins
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name [concat $made $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {4 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - 3 * $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
set legend_x [expr {[lindex $area 0] + 0.08 * ([lindex $area 2] - [lindex $area 0])}]
set legend_y [expr {double($y0 - 2 * $margin) / $dbu}]
puts "picture: [llength $spares] spares, [llength $made] made nets, [llength $changed] changed nets, area $area um"

gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/StdCells/*" visible true} \
  {gui::set_display_controls "Instances/Macro" visible true} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Nets/Signal" visible true} \
  {gui::set_display_controls "Shape Types/Routing/*" visible true} \
  {foreach layer {M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#303030"
  }} \
  {gui::set_display_controls "Misc/Labels" visible true} \
  {foreach name $spares {
    gui::highlight_inst $name 2
  }} \
  {foreach name $made {
    gui::highlight_net $name 3
  }} \
  {foreach name $changed {
    gui::highlight_net $name 1
  }} \
  {add_label -position [list $legend_x $legend_y] -anchor "left center" -color cyan -size 12 "used spares"} \
  {add_label -position [list [expr {$legend_x + 0.25 * ([lindex $area 2] - $legend_x)}] $legend_y] \
    -anchor "left center" -color magenta -size 12 "nets that the fix makes"} \
  {add_label -position [list [expr {$legend_x + 0.6 * ([lindex $area 2] - $legend_x)}] $legend_y] \
    -anchor "left center" -color yellow -size 12 "existing nets that gain or lose a pin"} \
  {add_label -position [list [expr {[lindex $area 2] - 0.03 * ([lindex $area 2] - [lindex $area 0])}] [expr {$legend_y - 3.0}]] -anchor "right center" -color gray -size 10 \
    "[file tail $::env(PICTURE_DEF)], drawn by flow/picture_fix.tcl"} \
  {save_image -area $area -width 1000 $::env(PICTURE)} \
  exit] "\n"] false
