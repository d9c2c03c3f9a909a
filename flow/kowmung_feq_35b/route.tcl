# Top level routing settings of the 35b derivative

# Keep room on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Repair the paths through the partitions' pins to their budgets on placement wires first
repair_budgets placement

# Lowest routing level among a pin's antenna entries, or none
proc antenna_level {entries} {
  set levels [lmap entry $entries {[lindex $entry 1] getRoutingLevel}]
  return [expr {[llength $levels] ? [tcl::mathfunc::min {*}$levels] : ""}]
}

# Find the partition pins that the top's antenna checks can't judge
# The sign-off's antenna check counts a partition's gates from the pin's layer, whatever layer the abstract names, and neither check charges the top's gates with partition metal that joins the pin before the partition's gates or driver do.
# Less than 1 um2 of that metal is left to the repair, since it gives the kit's smallest gate (0.0975 um2) a ratio of about 10, a twentieth of the limit.
# A pin whose diffusion joins at the pin's own layer, as at the partition's inputs with their diodes, needs neither.
set guarded_pins {}
foreach mterm [[[ord::get_db] findMaster feq_band_35b] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin_level [tcl::mathfunc::min {*}[lmap mpin [$mterm getMPins] {
    tcl::mathfunc::min {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getRoutingLevel}]
  }]]
  set gates [expr {[$mterm hasDefaultAntennaModel] ? [[$mterm getDefaultAntennaModel] getGateArea] : {}}]
  set gate_level [antenna_level $gates]
  set diffusion_level [antenna_level [$mterm getDiffArea]]
  set join_level [antenna_level [concat $gates [$mterm getDiffArea]]]
  if {$join_level eq "" || ($diffusion_level ne "" && $diffusion_level <= $pin_level)} continue
  set early_metal 0.0
  foreach entry [$mterm getPartialMetalArea] {
    lassign $entry area layer
    if {[$layer getRoutingLevel] < $join_level} {
      set early_metal [expr {$early_metal + $area}]
    }
  }
  if {($gate_level ne "" && $gate_level > $pin_level) || $early_metal >= 1.0} {
    lappend guarded_pins [$mterm getName]
  }
}

# Put a diode beside each of those pins on every partition
# A diode by a station's fence joins the fence, which other cells may not enter.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set guarded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "feq_band_35b"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $guarded_pins} {
      lappend guarded $iterm
    }
  }
}
set reach [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
set fences [lmap region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  list [lindex [$region getGroups] 0] [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]
}]

# Keep a tied partition input on its own tie cell with its diode
# Repair gives every pin of a tie net a tie cell of its own and counts the diode as such a pin, which would leave the old tie cell driving the diode alone.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set kept 0
foreach iterm $guarded {
  set name antenna_[regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  set cell [odb::dbInst_create $block $diode $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach fence $fences {
    lassign $fence group left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      $group addInst $cell
    }
  }
  [$cell findITerm A] connect [$iterm getNet]
  set_dont_touch [$cell getName]
  if {[tied [$iterm getNet]]} {
    set_dont_touch [[$iterm getNet] getName]
    incr kept
  }
}
puts "route: [llength $guarded] antenna diodes placed beside [llength $guarded_pins] pins of each partition, $kept tie nets kept as they are"
global_connect
detailed_placement
check_placement -verbose
