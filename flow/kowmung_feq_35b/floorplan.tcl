# Top level floorplan of the 35b derivative

source flow/common/release_outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# Find the partitions by their master, band 0 first
set bands [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "feq_band_35b"} continue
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
puts [format "floorplan: partitions %.2f x %.2f um, core %.2f x %.2f um, strips %.1f um, channels %.2f um" \
  $band_width $band_height $core_width $core_height $strip_width $channel_height]

# Make the die around whole rows and sites
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Take the released die and core instead, so that the block keeps its place in the chip
if {$pin_table ne ""} {
  set outline [release_outline $pin_table]
  set die_area [dict get $outline die]
  set core_area [dict get $outline core]
  lassign $die_area - - die_width die_height
  lassign $core_area margin_x margin_y core_x2 core_y2
  set core_width [expr {round(($core_x2 - $margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(($core_y2 - $margin_y) / $row_height) * $row_height}]
  set strip_width [expr {($core_width - $band_width) / 2}]
  puts [format "floorplan: core %.2f x %.2f um from %s, strips %.1f um" $core_width $core_height $pin_table $strip_width]
}
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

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
define_pdn_grid -name partitions -macro -cells {feq_band_35b} -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list TopMetal1 $supply_pin_layer]
pdngen

# Pin placement by edge
source flow/$level/pins.tcl

# Find the level of the middle of the four bands' error ports, where the packer stands
set lanes [llength $bands]
set error_height [expr {[tcl::mathop::+ {*}[lmap name $bands {lindex [pin_centre [$block findInst $name] err_*] 1}]] / $lanes}]

# Put the pins where the release table has them, so that the block drops into its place in the chip
if {$pin_table ne ""} {
  place_release_pins $pin_table
} else {
  # Put the tone pins over the middle third of the west edge, lane 0 north, each lane's bits in the order of its
  # partition's pins, with the beat flags between lanes 1 and 2
  set west {}
  set lane_span [expr {$die_height / 3.0 / $lanes}]
  set lane 0
  foreach name $bands {
    set inst [$block findInst $name]
    set order {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend order [list "tone_data\[[expr {32 * $lane + $bit}]\]" [lindex [pin_centre $inst "tone_data\\\[$bit\\\]"] 1]]
    }
    set names [lmap entry [lsort -real -decreasing -index 1 $order] {lindex $entry 0}]
    if {$lane == $lanes / 2} {
      set names [concat {tone_valid tone_lead} $names]
    }
    set north [expr {2.0 * $die_height / 3.0 - $lane * $lane_span - [edge_pitch west]}]
    lappend west {*}[spread $names $north [expr {$north - $lane_span + 2 * [edge_pitch west]}]]
    incr lane
  }
  place_edge west $west

  # Put each equalized-tone pin level with the partition pin that feeds it, and the error stream and the beat flags
  # level with the middle of the four bands' error ports, where the packer stands
  set east {}
  set lane 0
  foreach name $bands {
    set inst [$block findInst $name]
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend east "eq_data\[[expr {32 * $lane + $bit}]\]" [lindex [pin_centre $inst "eq_data\\\[$bit\\\]"] 1]
    }
    incr lane
  }
  lappend east {*}[pack east [concat {eq_valid eq_first err_ready err_valid err_last} [bus_bits err_data 32]] $error_height]
  place_edge east $east

  # Put the AHB pins over the middle of the east strip, where the slave stands at its north end
  lassign [strip_centres $bands] west_strip east_strip
  set ahb [concat hsel [bus_bits htrans 2] hwrite [bus_bits hsize 3] [bus_bits haddr 12] hready \
    [bus_bits hwdata 32] [bus_bits hrdata 32] hreadyout hresp]
  place_edge north [pack north $ahb $east_strip]

  # Put the clock, reset and test pins on the south edge
  place_south $bands
}

# Fail on a signal pin left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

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
  if {!$members} {
    error "floorplan: no cell matches $pattern for $name"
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

# Fence the packer level with the middle of the error ports, east of the station columns, so that the report paths of
# the outer bands share the run
set middle [expr {round($error_height * $dbu)}]
set half [expr {round($packer_height / 2.0 * $dbu)}]
set first [[$block findInst [lindex $bands 0]] getBBox]
fence packer [list [expr {[$first xMax] + $halo + $column}] [expr {$middle - $half}] [$core xMax] [expr {$middle + $half}]] \
  $packer_pattern

# Keep the revision tie cells and their nets as the source has them, so that repair gives no pin a tie cell of its own;
# the place stage moves them beside the read multiplexer
foreach name $revision_ties {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no revision tie cell $name"
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "floorplan: [llength $revision_ties] revision tie cells kept"
