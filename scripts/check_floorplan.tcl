# Floorplan and scan targets of a placed layout

# The stores are found by instance, each with the macro that it must be
set targets {
  feq_band {
    kind partition
    utilization {0.45 0.60}
    aspect {1.8 2.2}
    tap_stores {
      u_store.u_tap_store0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
      u_store.u_tap_store1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
    }
    error_store {u_store.u_error_store.u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist}
    signal_top Metal5
    supply_layer TopMetal1
  }
  kowmung_feq {
    kind top
    aspect {1.45 1.55}
    channel 30.0
    strip {340.0 400.0}
    signal_top TopMetal1
    supply_layer TopMetal2
  }
  feq_band_35b {
    kind partition
    utilization {0.45 0.60}
    aspect {1.8 2.2}
    tap_stores {
      u_store.u_tap_store0.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist
      u_store.u_tap_store1.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist
    }
    error_store {u_store.u_error_store.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist}
    signal_top Metal5
    supply_layer TopMetal1
  }
  kowmung_feq_35b {
    kind top
    aspect {1.45 1.55}
    channel 30.0
    strip {430.0 520.0}
    signal_top TopMetal1
    supply_layer TopMetal2
  }
}

set level $::env(LEVEL)
set def $::env(DEF)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

if {[catch {
  source flow/common/kit.tcl
  source flow/common/scan.tcl
  source flow/$level/setup.tcl
  set target [dict get $targets $level]
  read_kit typ
  read_def $def
} message]} {
  puts "FAIL: the layout can't be read: $message"
  exit 1
}
puts "checking $def against the targets of $level"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# Outline and utilization
set width [microns [$die dx]]
set height [microns [$die dy]]
set kind [dict get $target kind]
set ratio [expr {$kind eq "partition" ? $width / $height : $height / $width}]
lassign [dict get $target aspect] low high
verdict [expr {$ratio >= $low && $ratio <= $high}] [format "outline %.1f x %.1f um, ratio %.2f within %s" $width $height $ratio [dict get $target aspect]]

set area 0.0
foreach inst [concat $cells $macros] {
  set box [$inst getBBox]
  set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.1f %% within %.0f to %.0f %%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  puts [format "note: utilization %.1f %%" [expr {100 * $utilization}]]
}

# Halos: no cell within the halo of a macro
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# Macro pins face the logic: the side of the placed macro that holds most of its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {south 0 north 0 west 0 east 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set distances [list \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  lindex [lsort -integer -stride 2 -index 1 -decreasing $sides] 0
}

proc west_first {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

set site [[lindex [$block getRows] 0] getSite]
if {$kind eq "partition"} {
  # Take each store by its instance, and only if it is the macro it must be and the level holds no other
  proc stores_of {table} {
    set found {}
    foreach {name master} $table {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [$inst isBlock] && [[$inst getMaster] getName] eq $master} {
        lappend found $inst
      } else {
        puts "note: no $master at $name"
      }
    }
    return $found
  }
  set taps [lsort -command west_first [stores_of [dict get $target tap_stores]]]
  set stores [stores_of [dict get $target error_store]]
  set expected [expr {([llength [dict get $target tap_stores]] + [llength [dict get $target error_store]]) / 2}]
  verdict [expr {[llength $taps] == 2 && [llength $stores] == 1 && [llength $macros] == $expected}] "two tap stores and one error store"
  foreach inst $taps {
    set box [$inst getBBox]
    verdict [expr {[$core yMax] - [$box yMax] < 2 * [$site getHeight]}] "[$inst getName] stands on the north edge"
    verdict [expr {[pin_side $inst] eq "south"}] "[$inst getName] faces its pins south ([$inst getOrient])"
  }
  if {[llength $taps] == 2} {
    set west [[lindex $taps 0] getBBox]
    set east [[lindex $taps 1] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    set row [microns [expr {[$east xMax] - [$west xMin]}]]
    verdict [expr {abs($gap - $tap_store_gap) < 1.0 && [$west yMin] == [$east yMin]}] [format "tap stores side by side, %.2f um apart, %.2f um in all" $gap $row]
  }
  foreach inst $stores {
    set box [$inst getBBox]
    set corner [expr {[$core xMax] - [$box xMax] < 2 * [$site getWidth] && [$box yMin] == [$core yMin]}]
    verdict $corner "[$inst getName] stands in the south-east corner"
    verdict [expr {[pin_side $inst] eq "north"}] "[$inst getName] faces its pins north ([$inst getOrient])"
  }
} else {
  set names [lmap m $macros {$m getName}]
  verdict [expr {$names eq $partitions}] "partitions $partitions placed"
  set previous ""
  foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq "R0"}] "$name in R0"
    if {$previous ne ""} {
      set above [$previous getBBox]
      set gap [microns [expr {[$above yMin] - [$box yMax]}]]
      verdict [expr {$gap > 0 && $gap <= [dict get $target channel] && [$above xMin] == [$box xMin]}] \
        [format "%s below %s, channel %.2f um" $name [$previous getName] $gap]
    }
    set previous $inst
  }
  set first [[$block findInst [lindex $partitions 0]] getBBox]
  set west_strip [microns [expr {[$first xMin] - [$core xMin]}]]
  set east_strip [microns [expr {[$core xMax] - [$first xMax]}]]
  lassign [dict get $target strip] low high
  verdict [expr {$west_strip >= $low && $west_strip <= $high && $east_strip >= $low && $east_strip <= $high}] \
    [format "strips %.1f and %.1f um within %s" $west_strip $east_strip [dict get $target strip]]
}

# Pins on their edges, on signal layers
set edge_of {west_pins west east_pins east north_pins north south_pins south}
set misplaced {}
set top_layer [[$tech findLayer [dict get $target signal_top]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [lindex [lsort -integer -stride 2 -index 1 [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]] 0]
  set wanted ""
  dict for {pins_variable edge} $edge_of {
    if {![info exists $pins_variable]} continue
    foreach pattern [set $pins_variable] {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted ne $side} {
    lappend misplaced "$name on $side"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high_pins $name
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "every pin on its edge [lrange $misplaced 0 5]"
verdict [expr {![llength $high_pins]}] "signal pins at or below [dict get $target signal_top] [lrange $high_pins 0 5]"
if {$kind eq "top"} {
  set spread [lmap bterm [$block getBTerms] {
    if {![string match tone_* [$bterm getName]]} continue
    microns [[$bterm getBBox] yCenter]
  }]
  set low [tcl::mathfunc::min {*}$spread]
  set high [tcl::mathfunc::max {*}$spread]
  set middle [expr {$low >= $height / 3 - 1 && $high <= 2 * $height / 3 + 1 && abs(($low + $high) / 2 - $height / 2) < 0.05 * $height}]
  verdict $middle [format "tone pins centred on the west edge, %.0f to %.0f um" $low $high]
}

# Routing layers of the flow and supply pins of the grid
lassign [split $signal_layers -] lowest highest
verdict [expr {$highest eq [dict get $target signal_top]}] "signals routed up to $highest"
verdict [expr {$supply_pin_layer eq [dict get $target supply_layer]}] "supply pins on $supply_pin_layer"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  verdict [expr {[llength $layers] && [lsort -unique $layers] eq [list $supply_pin_layer]}] "$net_name pins on [lsort -unique $layers]"
}

# Scan chains: every flop a scan flop, each chain whole, of one clock, not ending on a synchronizer's first stage
set plain [lmap inst $cells {expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
verdict [expr {![llength $plain]}] "every flop is a scan flop ([llength $plain] plain)"

proc follow {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend next [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend next [list buffer [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend next [list port [$bterm getName]]
  }
  return $next
}

# The scan enable reaches every scan flop through a tree of buffers within the kit's fanout limit of 8
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set enables 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict [expr {$enables == [llength [scan_flops]] && $widest <= 8}] "scan_en reaches $enables scan flops through a tree of fanout $widest at most"

set seen {}
foreach chain $scan_chains {
  lassign $chain head tail clock
  set net [expr {[regexp {^(.+)/([^/]+)$} $head -> inst_name pin] ? [[[$block findInst $inst_name] findITerm $pin] getNet] : [[$block findBTerm $head] getNet]}]
  set flops {}
  set ended ""
  set broken ""
  set frontier [list $net]
  while {[llength $frontier] && $ended eq "" && $broken eq ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      set broken "an open net"
      break
    }
    foreach step [follow $net] {
      lassign $step kind item
      switch $kind {
        flop {
          lappend flops $item
          lappend frontier [[$item findITerm Q] getNet]
        }
        buffer {
          lappend frontier $item
        }
        port {
          if {$item eq $tail} {
            set ended $item
          }
        }
      }
    }
  }
  set clocks [lsort -unique [lmap inst $flops {clock_root [$inst findITerm CLK]}]]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  verdict [expr {$ended eq $tail && [llength $flops]}] "chain $head -> $tail whole, [llength $flops] flops $broken"
  verdict [expr {$clocks eq [list $clock]}] "chain $head -> $tail clocked by $clock alone ($clocks)"
  verdict [expr {![string match $sync_first_stage $last]}] "chain $head -> $tail ends on $last, no synchronizer's first stage"
  lappend seen {*}$flops
}
set flops [scan_flops]
verdict [expr {[llength [lsort -unique $seen]] == [llength $seen] && [llength $seen] == [llength $flops]}] \
  "chains hold each of the [llength $flops] scan flops once ([llength $seen] links)"

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
