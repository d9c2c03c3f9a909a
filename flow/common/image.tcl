# Picture of a placed or routed layout

source flow/common/kit.tcl
source flow/$level/setup.tcl

read_kit typ
read_def $build_dir/$::env(STAGE).def

set picture $::env(PICTURE)
if {[info exists ::env(SPARES)]} {
  # Draw the outlines alone with the spare cells marked
  gui::show [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Layers/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {select -type Inst -name spare_* -highlight 0} \
    {gui::fit} \
    "save_image -width 700 $picture"] "; "] false
  puts "image: $picture written with the spare cells marked"
} else {
  # Draw cells, macros, pins and straps, without the rails
  gui::show [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Shape Types/*" visible true} \
    {gui::set_display_controls "Layers/Metal1" visible false} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::fit} \
    "save_image -width 700 $picture"] "; "] false
  puts "image: $picture written"
}
