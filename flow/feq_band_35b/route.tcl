# Band partition routing settings, 35b derivative

# Keep room on the crowded lower layers, which more than halves the detailed route's work
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Put a diode behind each input pin
# The diode joins at the pin's layer, so the top's wire never reaches an input without diffusion. Without it the
# partition's metal between the pin and its gates can take the whole margin before the top is routed.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set cell [odb::dbInst_create $block $diode antenna_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set_dont_touch [$cell getName]
  incr inputs
}
puts "route: $inputs antenna diodes placed behind the input pins"

# Legalize the diodes
detailed_placement
check_placement -verbose
