# Picture of the area of the error clear ECO, before or after it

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

# Marked cells: the new ones after the ECO, the removed ones before it
set marked {}
foreach name $::env(PICTURE_MARK) {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend marked $inst
  }
}
puts "picture: [llength $marked] marked cells"
if {[llength $marked] == 0} {
  error "no marked cell in $::env(PICTURE_DEF)"
}
set area $::env(PICTURE_AREA)
lassign $area x0 y0 x1 y1
set legend_y [expr {$y0 + 0.04 * ($y1 - $y0)}]

gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Instances/StdCells/*" visible true} \
  {gui::set_display_controls "Layers/M2" visible true} \
  {gui::set_display_controls "Layers/M3" visible true} \
  {gui::set_display_controls "Layers/M2" color "#303030"} \
  {gui::set_display_controls "Layers/M3" color "#303030"} \
  {gui::set_display_controls "Nets/Signal" visible true} \
  {gui::set_display_controls "Shape Types/Routing/*" visible true} \
  {gui::set_display_controls "Misc/Labels" visible true} \
  {foreach inst $marked {
    gui::highlight_inst [$inst getName] $::env(PICTURE_COLOUR)
  }} \
  {add_label -position [list $x0 [expr {$y0 - 1.5}]] -anchor "left center" -color white -size 12 $::env(PICTURE_TITLE)} \
  {add_label -position [list $x1 [expr {$y0 - 1.5}]] -anchor "right center" -color gray -size 10 \
    "[file rootname [file tail $::env(PICTURE_DEF)]], drawn by flow/picture_eco.tcl"} \
  {save_image -area [list $x0 [expr {$y0 - 3}] $x1 $y1] -width 800 $::env(PICTURE)} \
  exit] "\n"] false
