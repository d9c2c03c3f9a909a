# Pins of the 35b top, placed by edge

# Centre of the pins of a partition whose names match a pattern, in um
proc pin_centre {inst pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $ys]} {
    error "floorplan: [$inst getName] has no pin $pattern"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Tracks and pitch of the pins along an edge
proc edge_track {edge} {
  expr {$edge in {west east} ? 0.42 : 0.48}
}
proc edge_pitch {edge} {
  expr {$::pin_tracks * [edge_track $edge]}
}

# Spread names evenly from one place along an edge to another, as a list of name and place
proc spread {names from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set wanted {}
  set index 0
  foreach name $names {
    lappend wanted $name [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
    incr index
  }
  return $wanted
}

# Pack names at the edge's pitch around a place
proc pack {edge names centre} {
  set track [edge_track $edge]
  set first [expr {(round($centre / $track) - ([llength $names] - 1) * $::pin_tracks / 2) * $track}]
  spread $names $first [expr {$first + ([llength $names] - 1) * [edge_pitch $edge]}]
}

# Name the bits of a bus, lowest first
proc bus_bits {bus count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Place the pins of one edge in the order of their wanted places, on the tracks of the edge's layer and at least the
# pin pitch apart
proc place_edge {edge wanted} {
  global pin_layer_horizontal pin_layer_vertical
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
  set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
  set vertical [expr {$edge in {west east}}]
  set track [edge_track $edge]
  set length [expr {$vertical ? $die_height : $die_width}]
  set layer [expr {$vertical ? $pin_layer_horizontal : $pin_layer_vertical}]
  set size [expr {$vertical ? {0.72 0.2} : {0.2 0.72}}]
  set across [dict get [list west 0.36 east [expr {$die_width - 0.36}] south 0.36 north [expr {$die_height - 0.36}]] $edge]
  set next [expr {2 * $::pin_tracks}]
  set last [expr {int($length / $track) - 2 * $::pin_tracks}]
  set moved 0
  foreach {name along} [lsort -real -stride 2 -index 1 $wanted] {
    set index [expr {round($along / $track)}]
    if {$index < $next} {
      set index $next
      incr moved
    }
    if {$index > $last} {
      error "floorplan: pin $name runs off the $edge edge"
    }
    set snapped [expr {$index * $track}]
    place_pin -pin_name $name -layer $layer -location [expr {$vertical ? [list $across $snapped] : [list $snapped $across]}] \
      -pin_size $size
    set next [expr {$index + $::pin_tracks}]
  }
  puts "pins: [expr {[llength $wanted] / 2}] placed on the $edge edge, $moved moved off a neighbour"
}

# Centres of the two strips, west and east, in um
proc strip_centres {bands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first [[$block findInst [lindex $bands 0]] getBBox]
  list [expr {([$core xMin] + [$first xMin]) / 2.0 / $dbu}] [expr {([$first xMax] + [$core xMax]) / 2.0 / $dbu}]
}

# Put the main domain's clock, reset and test pins under the west strip, below the partitions' west edges that take
# them, and the AHB domain's under the east strip; each scan output of clk stands at the place given for it, or else
# beside its scan input
# A clk pin midway lies under the stack, where no row is, and its wire to the tree's root in a strip was 1.2 mm long.
proc place_south {bands {scan_outputs {}}} {
  lassign [strip_centres $bands] west_strip east_strip
  set block [ord::get_db_block]
  set main {clk rst_n test_mode scan_en}
  set south {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend main "scan_in\[$chain\]"
    if {[dict exists $scan_outputs "scan_out\[$chain\]"]} {
      lappend south "scan_out\[$chain\]" [dict get $scan_outputs "scan_out\[$chain\]"]
    } else {
      lappend main "scan_out\[$chain\]"
    }
  }
  lappend south {*}[pack south $main $west_strip]
  lappend south {*}[pack south {hclk hresetn scan_in[8] scan_out[8]} $east_strip]
  place_edge south $south
}
