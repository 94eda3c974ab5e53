# Picture of the routed design, drawn from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Signal layers over the macros, without the supply mesh, which would cover
# everything above M7.
gui::show [join [list \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Layers/M1" visible false} \
  {gui::set_display_controls "Layers/M8" visible false} \
  {gui::set_display_controls "Layers/M9" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Instances/names" visible false} \
  "save_image -width 480 $::env(PICTURE)" \
  exit] "\n"] false
