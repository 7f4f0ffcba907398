source [file join [file dirname [info script]] settings.tcl]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build_dir/$stage/$stage.def

# layout picture
set picture $build_dir/$stage/layout.png
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Shape Types/Pins" visible false} \
  {gui::set_display_controls "Shape Types/Pin Names" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::set_display_controls "Layers/li1" visible false} \
  {gui::set_display_controls "Layers/met1" visible false} \
  {gui::set_display_controls "Layers/met2" visible false} \
  {gui::set_display_controls "Layers/met3" visible false} \
  "save_image -resolution 2.5 $picture"] "\n"] false
if {![file exists $picture]} {
  error "no picture written"
}
