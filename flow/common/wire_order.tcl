# Wire order from the driver

# Points of one path as keys "x y layer", with the layer after each via
proc path_points {layer ops} {
  set points {}
  set name [$layer getName]
  foreach op $ops {
    switch [lindex $op 0] {
      point {
        lassign $op kind x y
        lappend points "$x $y $name"
      }
      via {
        set via [lindex $op 2]
        set other [expr {[[$via getBottomLayer] getName] eq $name ? [$via getTopLayer] : [$via getBottomLayer]}]
        set name [$other getName]
        lappend points "$x $y $name"
      }
    }
  }
  return $points
}

# Read a net's wire into paths, or return nothing where it holds more than plain paths
proc read_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        if {[llength $path]} { lappend paths $path }
        set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule [$decoder getRule] ops {}]
      }
      4 { dict lappend path ops [list point {*}[$decoder getPoint]] }
      5 { dict lappend path ops [list point {*}[$decoder getPoint_ext]] }
      6 { dict lappend path ops [list via block [$decoder getVia]] }
      7 { dict lappend path ops [list via tech [$decoder getTechVia]] }
      8 { dict lappend path ops [list rect {*}[$decoder getRect]] }
      11 { dict set path rule [$decoder getRule] }
      12 { break }
      default { return {} }
    }
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

# Write paths back into a wire, in the order given
proc write_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    set rule [dict get $path rule]
    if {$rule eq "NULL" || $rule eq ""} {
      $encoder newPath [dict get $path layer] [dict get $path type]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type] $rule
    }
    foreach op [dict get $path ops] {
      switch [lindex $op 0] {
        point { $encoder addPoint {*}[lrange $op 1 end] }
        via {
          if {[lindex $op 1] eq "tech"} {
            $encoder addTechVia [lindex $op 2]
          } else {
            $encoder addVia [lindex $op 2]
          }
        }
        rect { $encoder addRect {*}[lrange $op 1 end] }
      }
    }
  }
  $encoder end
}

# Whether a point key lies in a box
proc point_in_box {key box} {
  lassign $key x y
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# Order each signal net's paths as a walk from its driver, so that every path starts where an earlier one reached.
# The router writes a net's paths in its own order, and the sign-off's extraction, which orders them again from the
# driver, left a load joined only at a path's far end outside its resistor network (a spare tie net of the 35b top).
# The shapes stay as they are: only the paths' order and a straight segment's direction change.
proc order_wires {} {
  set block [ord::get_db_block]
  set nets 0
  set reordered 0
  set reversed 0
  set kept 0
  set loose 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { continue }
    incr nets
    set paths [read_paths $wire]
    if {![llength $paths]} {
      incr kept
      continue
    }

    # Seed the walk with the driver's pin box
    set boxes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { lappend boxes [$iterm getBBox] }
    }
    if {![llength $boxes]} {
      foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    }

    set points {}
    foreach path $paths {
      lappend points [path_points [dict get $path layer] [dict get $path ops]]
    }
    set reached [dict create]
    set left {}
    for {set index 0} {$index < [llength $paths]} {incr index} { lappend left $index }
    set order {}
    set changed 0
    while {[llength $left]} {
      set pick -1
      set flip 0

      # Take the first path that starts where the walk has been, then one whose far end is there,
      # then one touched anywhere, then one on the driver's pin, and last any path left
      foreach index $left {
        if {[dict exists $reached [lindex $points $index 0]]} { set pick $index; break }
      }
      if {$pick < 0} {
        foreach index $left {
          set ops [dict get [lindex $paths $index] ops]
          if {[llength $ops] == 2 && [lindex $ops 0 0] eq "point" && [lindex $ops 1 0] eq "point"
              && [llength [lindex $ops 0]] == 3 && [llength [lindex $ops 1]] == 3
              && [dict exists $reached [lindex $points $index end]]} {
            set pick $index
            set flip 1
            break
          }
        }
      }
      if {$pick < 0} {
        foreach index $left {
          foreach key [lindex $points $index] {
            if {[dict exists $reached $key]} { set pick $index; break }
          }
          if {$pick >= 0} { break }
        }
      }
      if {$pick < 0} {
        foreach index $left {
          foreach key [lindex $points $index] {
            foreach box $boxes {
              if {[point_in_box $key $box]} { set pick $index; break }
            }
            if {$pick >= 0} { break }
          }
          if {$pick >= 0} { break }
        }
      }
      if {$pick < 0} {
        set pick [lindex $left 0]
        if {[llength $order]} { incr loose }
      }

      set path [lindex $paths $pick]
      if {$flip} {
        set ops [dict get $path ops]
        dict set path ops [list [lindex $ops 1] [lindex $ops 0]]
        incr reversed
        set changed 1
      }
      if {$pick != [lindex $left 0]} { set changed 1 }
      lappend order $path
      foreach key [lindex $points $pick] { dict set reached $key 1 }
      set left [lsearch -all -inline -not -exact $left $pick]
    }
    if {$changed} {
      write_paths $wire $order
      incr reordered
    }
  }
  puts "wires: $nets nets, $reordered put in order from the driver, $reversed segments turned, $kept left as routed, $loose paths reached by no earlier point"
}
