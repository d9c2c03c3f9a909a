# Changes to a routed layout

# Read a JSON file as nested Tcl lists
# The router's Tcl has no JSON reader, so the file is read through Python.
proc read_json {path} {
  return [exec python3 -c {
import json, sys
def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl(key) + " " + tcl(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"
print(tcl(json.load(open(sys.argv[1])))[1:-1])
} $path]
}

# Write a netlist name as the database keeps it, with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc point_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Sum up a net's wiring, so that a rerouted net can be told from a held one
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set words {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return [zlib crc32 [join $words ,]]
}

# Name the pins of each net with their cells' masters and places, to find the nets that an edit touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Run a body on each shape of a net's wire, with the shape, its layer and its via in the named variables
# A via's layer is its bottom layer, and a plain wire's via is empty.
proc foreach_wire_shape {net shape_name layer_name via_name body} {
  upvar 1 $shape_name shape $layer_name layer $via_name via
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    set via ""
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    uplevel 1 $body
  }
}

# Hold the wiring of nets by turning it into special wires, which the detailed router neither moves nor routes
# The router moves routed neighbours out of the way of new wires, however they are marked, but not special nets.
# The wire itself is detached meanwhile and attached again on release, so that it comes back exactly as it was.
proc hold_wires {names} {
  set block [ord::get_db_block]
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach_wire_shape $net shape layer via {
      if {$via ne ""} {
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Read the nets that a route report names in violations between two or more sources
proc violation_nets {report} {
  set channel [open $report]
  set named {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    set sources [lsort -unique [split [string trim $sources]]]
    if {[llength $sources] > 1} {
      lappend named {*}[lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
    }
  }
  close $channel
  return [lsort -unique $named]
}

# Route again every net whose pins changed or moved since the given pin list, and only those, with the named nets held
# A held net gives way only where a violation names it, and only until the route has run max_routes times.
# Options for the detailed router follow the limit.
proc reroute {before hold max_routes args} {
  global signal_layers build_dir
  set block [ord::get_db_block]
  set after [net_pins]
  set nets {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $name
    }
  }
  puts "route: [llength $nets] nets to route again"
  global_route -end_incremental

  # Route with the other nets held, and let a held net give way only where a violation names it
  set held [hold_wires [lmap name $hold {expr {$name in $nets ? [continue] : $name}}]]
  puts "route: [llength $held] nets held"
  set top_layer [lindex [split $signal_layers -] 1]
  set report $build_dir/reports/change_route_drc.rpt
  for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer -output_drc $report {*}$args
    set named [violation_nets $report]
    set giving [lmap entry $held {expr {[[lindex $entry 0] getName] in $named ? $entry : [continue]}}]
    if {![llength $giving]} break
    if {$round >= $max_routes} {
      release_wires $held
      error "route: held nets still block the route after $round rounds: [lmap entry $giving {[lindex $entry 0] getName}]"
    }
    release_wires $giving
    set held [lmap entry $held {expr {$entry in $giving ? [continue] : $entry}}]
    puts "route: round $round, [llength $giving] held nets give way: [join [lmap entry $giving {[lindex $entry 0] getName}] { }]"
  }
  release_wires $held
  return $nets
}

# Record every cell's master, place and orientation
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Sort the cells that differ from a record of their places into added, removed, resized and moved
proc cell_changes {start} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set final [cell_places]
  dict for {name entry} $final {
    if {![dict exists $start $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $start $name] 0] ne [lindex $entry 0]} {
      dict lappend changes resized $name
    } elseif {[lrange [dict get $start $name] 0 3] ne $entry} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $start {
    if {![dict exists $final $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Record the wiring of every signal and clock net
proc net_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires [$net getName] [wire_print $net]
  }
  return $wires
}

# List the nets whose wiring differs from a record, new nets included
proc rerouted_nets {start} {
  set rerouted {}
  dict for {name print} [net_wires] {
    if {![dict exists $start $name] || [dict get $start $name] ne $print} {
      lappend rerouted $name
    }
  }
  return $rerouted
}

# Name the non-default rules that a net's wire uses
# The wire decoder gives a rule as opcode 11 (RULE), with the layer's rule, which names its non-default rule.
proc wire_rules {net} {
  set rules {}
  if {[$net getWire] eq "NULL"} {
    return $rules
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 11} {
      lappend rules [[[$decoder getRule] getNonDefaultRule] getName]
    }
  }
  return [lsort -unique $rules]
}

# Fail unless a net's wire keeps exactly to the net's own non-default rule, or to none if it has none
proc check_wire_rule {net} {
  set rule [$net getNonDefaultRule]
  set uses [wire_rules $net]
  if {$rule eq "NULL"} {
    if {[llength $uses]} {
      error "[$net getName] has no non-default rule, but its wire uses one"
    }
    return "no non-default rule, and its wire uses none"
  }
  if {$uses ne [list [$rule getName]]} {
    error "the wire of [$net getName] does not keep to its rule [$rule getName]"
  }
  return "its non-default rule [$rule getName] on its wire"
}
