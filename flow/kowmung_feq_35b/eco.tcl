# Top level repairs after placement of the 35b derivative

source flow/$level/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bring back into the strips the cells that global placement leaves over the partitions and channels
# It stops at an overflow of about a tenth, and in this floorplan that leaves about 10% of the cells over the stack,
# which legalization would then pull to the nearest row, often in the other strip. Each such cell goes to the middle of
# its neighbours that stand in a strip, in the strip that holds most of them; a cell whose neighbours are all over the
# stack waits for a later pass.
set core [$block getCoreArea]

# Take out the buffers that repair put on the stray cells' nets, all but those on a port's own net, so that repair after
# the moves buffers the runs where they now lie
proc on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}
set buffers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [$inst getGroup] ne "NULL" || [on_port $inst]} continue
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "place: [llength $buffers] buffers taken out ahead of the moves"

set stack [[$block findInst [lindex $partitions 0]] getBBox]
set stack_west [$stack xMin]
set stack_east [$stack xMax]
set halo [expr {round($macro_halo * $dbu)}]
set keep_off [expr {round(($macro_halo + $station_column + 5.0) * $dbu)}]
proc over_stack {x} {
  expr {$x > $::stack_west - $::halo && $x < $::stack_east + $::halo}
}

proc east_unit {inst} {
  regexp "^([join $::east_units |])\\." [string map {\\ {}} [$inst getName]]
}

proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

set strays {}
set west_cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} continue
  lassign [instance_centre $inst] x y
  if {[over_stack $x]} {
    lappend strays $inst
  } elseif {$x < $stack_west} {
    lappend west_cells $inst
  }
}
set found [llength $strays]

# Send the east units' cells in the west strip east, with the gates there that feed them alone
# Global placement can leave a stray that the reset or scan enable trees pulled west in the west strip, where its bus
# then crosses the stack twice.
array set eastward {}
foreach inst $west_cells {
  if {[east_unit $inst]} {
    set eastward($inst) 1
  }
}
for {set pass 0} {$pass < 10} {incr pass} {
  set added 0
  foreach inst $west_cells {
    if {[info exists eastward($inst)]} continue
    set loads [loads_of $inst]
    if {[llength $loads] && [llength [lmap load $loads {expr {[info exists eastward($load)] ? [continue] : $load}}]] == 0} {
      set eastward($inst) 1
      incr added
    }
  }
  if {!$added} break
}
set west_found [array size eastward]
lappend strays {*}[array names eastward]
for {set pass 0} {$pass < 8 && [llength $strays]} {incr pass} {
  set waiting {}
  foreach inst $strays {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[over_stack $x] && ![$neighbour isBlock]} continue
        lappend xs $x
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set west [llength [lmap x $xs {expr {$x < ($stack_west + $stack_east) / 2 ? 1 : [continue]}}]]
    set side [expr {2 * $west >= [llength $xs] && ![info exists eastward($inst)] ? "west" : "east"}]
    set chosen {}
    foreach x $xs y $ys {
      if {($x < ($stack_west + $stack_east) / 2) == ($side eq "west")} {
        lappend chosen $x $y
      }
    }
    if {![llength $chosen]} {
      lappend chosen [expr {$stack_east + $keep_off}] [lindex [instance_centre $inst] 1]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap {x y} $chosen {set x}]] / ([llength $chosen] / 2)}]
    set y [expr {[tcl::mathop::+ {*}[lmap {x y} $chosen {set y}]] / ([llength $chosen] / 2)}]
    if {$side eq "west"} {
      set x [expr {min($x, $stack_west - $keep_off)}]
    } else {
      set x [expr {max($x, $stack_east + $keep_off)}]
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
  }
  set strays $waiting
}
if {[llength $strays]} {
  error "place: [llength $strays] cells over the partitions have no neighbour in a strip"
}
puts "place: $found cells moved from over the partitions into the strips, and $west_found cells of the east units and their gates from the west strip"
estimate_parasitics -placement
repair_design

# Move each scan output of clk below the last flop of its chain, which the stitching after global placement chose, with
# its port buffer beside it; the buffers that served the output alone on the way to its old place go, and repair builds
# the run again
set scan_outputs {}
set stale {}
set port_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set cell ""
  set path {}
  set alone 1
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[$cell isBlock] || [$cell findITerm SCD] ne "NULL" || [$cell findITerm A] eq "NULL"} break
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set alone 0
    }
    if {$alone} {
      lappend path $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$cell eq "" || [$cell findITerm SCD] eq "NULL" || ![llength $path]} {
    error "place: no chain's last flop found behind scan_out\[$chain\]"
  }
  dict set scan_outputs "scan_out\[$chain\]" [expr {[lindex [$cell getLocation] 0] / double($dbu)}]
  lappend port_buffers [lindex $path 0] $port
  lappend stale {*}[lrange $path 1 end]
}

# Keep the pins that a release table holds, so that each scan output stays at its released place
if {$pin_table eq ""} {
  place_south $partitions $scan_outputs
  puts "place: [dict size $scan_outputs] scan outputs moved below their chains' last flops"
} else {
  puts "place: [dict size $scan_outputs] scan outputs kept where $pin_table has them"
}
set stale [lmap inst $stale {$inst getName}]
if {[llength $stale]} {
  remove_buffers {*}$stale
}
foreach {inst port} $port_buffers {
  $inst setLocation [[$port getBBox] xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "place: [llength $stale] buffers taken off the scan outputs' runs"

# Hold the buffer on each port's own net through timing repair, which can take one out and leave the port on logic
set kept_buffers [lmap inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![on_port $inst]} continue
  set inst
}]
foreach inst $kept_buffers {
  $inst setDoNotTouch 1
}

# Let repair spend area freely, since the strips are mostly empty and the long runs to the partitions need strong buffers
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 0.1
foreach inst $kept_buffers {
  $inst setDoNotTouch 0
}
puts "place: [llength $kept_buffers] buffers on port nets held through timing repair"

# Move the revision tie cells side by side onto the row of the read multiplexer that they feed, at the middle of its
# gates, and fix them there, so that a later change of the metal alone flips a bit with a short wire
set ties [lmap name $revision_ties {$block findInst $name}]
set loads {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
}
if {[llength $ties]} {
  if {![llength $loads]} {
    error "place: the revision tie cells drive nothing"
  }
  set xs [lmap inst $loads {lindex [$inst getLocation] 0}]
  set ys [lmap inst $loads {lindex [$inst getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error [format "place: no row under the read multiplexer at (%.2f, %.2f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + ($x - $origin) / $site_width * $site_width}]
  foreach inst $ties {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts [format "place: %d revision tie cells fixed side by side at (%.2f, %.2f) um, beside %d gates of the read multiplexer" \
    [llength $ties] [expr {[lindex [[lindex $ties 0] getLocation] 0] / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] \
    [llength [lsort -unique $loads]]]
}
