# Picture of a placed or routed layout

source flow/common/kit.tcl
source flow/$level/setup.tcl

read_kit typ
read_def $build_dir/$::env(STAGE).def

set picture $::env(PICTURE)
if {[info exists ::env(CHANGE)]} {
  # Draw the strip around a metal-only change with its rerouted nets and taken spares marked
  set block [ord::get_db_block]
  set commands {{gui::set_display_controls "*" visible false} {gui::set_display_controls "Instances/*" visible true}
    {gui::set_display_controls "Layers/*" visible true} {gui::set_display_controls "Layers/Metal1" visible false}
    {gui::set_display_controls "Nets/*" visible true} {gui::set_display_controls "Misc/Scale bar" visible true}}
  set boxes {}
  set channel [open $build_dir/reports/spares_taken.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(spare_\S+)} $line -> name]} {
      lappend commands [list select -type Inst -name $name -highlight 0]
      lappend boxes [[$block findInst $name] getBBox]
    }
  }
  close $channel
  set channel [open $build_dir/reports/changes.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^rerouted (\S+)} $line -> name]} {
      lappend commands [list select -type Net -name $name -highlight 1]
    }
  }
  close $channel
  set unit [$block getDbUnitsPerMicron]
  set margin [expr {150 * $unit}]
  set left [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin) / double($unit)}]
  set bottom [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin) / double($unit)}]
  set right [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin) / double($unit)}]
  set top [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin) / double($unit)}]
  lappend commands "save_image -area {$left $bottom $right $top} -width 700 $picture"
  gui::show [join $commands "; "] false
  puts "image: $picture written with [llength $boxes] taken spares and their nets marked"
} elseif {[info exists ::env(SPARES)]} {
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
