# Band partition floorplan, 35b derivative

source flow/common/release_outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros as synthesized
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Size the core for the target utilization after scan, clock tree and repair
set planned_cells [expr {($cell_area + $scan_growth) * (1 + $growth_allowance)}]
set core_area [expr {($planned_cells + $macro_area) / $target_utilization}]
set row_height 3.78
set site_width 0.48
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2 (scan adds %.0f), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

# Make the die around whole rows and sites
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Take the released die and core instead, whatever the netlist's size, so that the partition keeps its place in the top
if {$pin_table ne ""} {
  set outline [release_outline $pin_table]
  set die_area [dict get $outline die]
  set core_area [dict get $outline core]
  lassign $core_area core_x1 core_y1 core_x2 core_y2
  set core_width [expr {round(($core_x2 - $core_x1) / $site_width) * $site_width}]
  set core_height [expr {round(($core_y2 - $core_y1) / $row_height) * $row_height}]
  puts [format "floorplan: core %.2f x %.2f um and die %.2f x %.2f um from %s" $core_width $core_height \
    [lindex $die_area 2] [lindex $die_area 3] $pin_table]
}
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the stores by their instances
foreach name [concat $tap_store_instances $error_store_instance] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isBlock]} {
    error "floorplan: no store macro $name"
  }
}

# Put the tap stores side by side along the north edge, pins facing south
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set tap_master [[$block findInst [lindex $tap_store_instances 0]] getMaster]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_height [expr {[$tap_master getHeight] / double($dbu)}]
set row_width [expr {2 * $tap_width + $tap_store_gap}]
set x [expr {$core_left + floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_bottom + floor(($core_height - $tap_height) / $row_height) * $row_height}]
foreach name $tap_store_instances {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + ceil(($tap_width + $tap_store_gap) / $site_width) * $site_width}]
}

# Put the error store in the south-east corner, mirrored so that its pins face north
set error_master [[$block findInst $error_store_instance] getMaster]
set error_width [expr {[$error_master getWidth] / double($dbu)}]
set error_height [expr {[$error_master getHeight] / double($dbu)}]
set x [expr {$core_left + floor(($core_width - $error_width) / $site_width) * $site_width}]
place_macro -macro_name $error_store_instance -location [list $x $core_bottom] -orientation MX -exact

# Fix the stores and keep cells off their halos
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in the scan flops ahead of the grid
scan_swap scan_en

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails, TopMetal1 straps as the partition's pins, Metal5 over the stores
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

define_pdn_grid -name stores -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid stores -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers [list Metal5 $supply_pin_layer]
pdngen

# Put the pins where the release table has them, so that the top's wiring to the partitions stays as it was
if {$pin_table ne ""} {
  place_release_pins $pin_table
} else {
  # Put each group of pins in one run along its edge, bits in order from south to north
  proc pin_group {pattern edge low high} {
    set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    set_io_pin_constraint -group -order -pin_names $names
    puts [format "floorplan: %d pins %s on the %s edge from %.1f to %.1f um" [llength $names] $pattern $edge $low $high]
    return [llength $names]
  }

  # Size each run at two tracks a pin, since the groups are packed
  set track [expr {2 * 0.42}]
  proc run_length {pattern} {
    expr {[llength [get_ports $pattern]] * $::track}
  }
  set die [$block getDieArea]
  set middle [expr {[$die dy] / 2.0 / $dbu}]

  # Centre the report pins on the east edge, so that in a stack of partitions in R0 those of the outer bands lie as near
  # the middle of the top's east strip as one layout allows; the access pins sit north of them, the equalized tones south
  set report_length [run_length err_*]
  set report_low [expr {$middle - $report_length / 2}]
  set report_high [expr {$middle + $report_length / 2}]
  pin_group err_* right $report_low $report_high
  pin_group acc_* right [expr {$report_high + $track}] [expr {$report_high + $track + [run_length acc_*]}]
  pin_group eq_* right [expr {$report_low - $track - [run_length eq_*]}] [expr {$report_low - $track}]

  # Centre the tone bus on the west edge, with the clock, reset and test pins south of it
  set tone_length [run_length tone_*]
  set tone_low [expr {$middle - $tone_length / 2}]
  pin_group tone_* left $tone_low [expr {$middle + $tone_length / 2}]
  set control_pins [lsearch -all -inline -not $west_pins tone_*]
  set control_length [run_length $control_pins]
  pin_group $control_pins left [expr {$tone_low - $track - $control_length}] [expr {$tone_low - $track}]

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
