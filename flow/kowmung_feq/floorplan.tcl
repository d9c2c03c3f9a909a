# Top level floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Find the partitions by their master, band 0 first
set bands [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "feq_band"} continue
  $inst getName
}]]
if {$bands ne $partitions} {
  error "floorplan: expected the partitions $partitions, found $bands"
}

# Size the core around the stack of partitions at 3:2, long side north to south
set band_master [[$block findInst [lindex $bands 0]] getMaster]
set band_width [expr {[$band_master getWidth] / double($dbu)}]
set band_height [expr {[$band_master getHeight] / double($dbu)}]
set channel_height [expr {floor($channel / $row_height) * $row_height}]
set stack_height [expr {[llength $bands] * $band_height + ([llength $bands] - 1) * $channel_height}]
set core_height [expr {ceil(($stack_height + 2 * $stack_margin) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height / $aspect_ratio / $site_width) * $site_width}]
set strip_width [expr {($core_width - $band_width) / 2}]
puts [format "floorplan: partitions %.2f x %.2f um, core %.2f x %.2f um, strips %.1f um" \
  $band_width $band_height $core_width $core_height $strip_width]

# Make the die around whole rows and sites
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Stack the partitions north to south, all in R0, with channels of whole rows
set x [expr {$margin_x + floor($strip_width / $site_width) * $site_width}]
set y [expr {$margin_y + floor(($core_height - $stack_margin - $band_height) / $row_height) * $row_height}]
foreach name $bands {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y - $band_height - $channel_height}]
}

# Keep cells off the partitions' edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops ahead of the grid
scan_swap scan_en

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails and Metal4 straps in the strips, TopMetal2 straps over all as the top's supply
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer $supply_pin_layer -width 3.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers [list Metal4 $supply_pin_layer]

# Join the partitions' TopMetal1 pins from above
define_pdn_grid -name partitions -macro -cells {feq_band} -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list TopMetal1 $supply_pin_layer]
pdngen

# Put the pins where release 1.1 has them, so that the block drops into its place in the chip
# Release 1.0 placed them by edge, with the tone pins in the middle third of the west edge; the check of the floorplan holds the sides.
place_release_pins flow/$level/release_1.1_pins.txt

# Fence cells whose names match a pattern into a box of the die; other cells may not stand in it
proc fence {name corners pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$corners
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $members cells fenced in $name"
}

# Fence each band's stations into a narrow column beside its edge, and the input register beside the tone pins
# The placer pulls the outer stations and the outer lanes of the input register toward each other.
set halo [expr {round($macro_halo * $dbu)}]
set column [expr {round($station_column * $dbu)}]
foreach name $bands index {0 1 2 3} {
  set box [[$block findInst $name] getBBox]
  fence west_station_$index [list [expr {[$box xMin] - $halo - $column}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]] \
    "^u_distributor\\.(gen_station\\\[$index\\\]\\.|station_(valid|lead)\\\[$index\\\])"
  fence east_station_$index [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $column}] [$box yMax]] \
    "^u_merge\\.(gen_station\\\[$index\\\]\\.|station_valid\\\[$index\\\])"
}
set core [$block getCoreArea]
set tone_ys [lmap bterm [$block getBTerms] {
  if {![string match tone_* [$bterm getName]]} continue
  [$bterm getBBox] yCenter
}]
fence input_register [list [expr {[$core xMin] + $column}] [tcl::mathfunc::min {*}$tone_ys] \
  [expr {[$core xMin] + 3 * $column}] [tcl::mathfunc::max {*}$tone_ys]] {^u_distributor\.input_}
