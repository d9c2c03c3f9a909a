# Functional ECO of the routed top

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/finish.tcl
source flow/common/change.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports
set started [clock seconds]

# Name the new cells and tie nets after the change, apart from those of an earlier change on the same layout
set prefix [regsub -all {[^A-Za-z0-9_]} $::env(ECO_NAME) _]

read_kit {slow fast}
read_db $::env(ECO_START)
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Time the release layout on extracted wires
extract_wires $build_dir/start.spef
report_setup start
report_wns -min -digits 3
set slack [dict create start [list [sta::worst_slack -max] [sta::worst_slack -min]]]

# Record every release cell and the wiring of every net
proc is_filler {inst} {
  return [[$inst getMaster] isFiller]
}

proc touches_partition {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_wires [net_wires]
set partition_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [touches_partition $net]} {
    lappend partition_nets [$net getName]
  }
}
set start_pins [net_pins]
puts "eco: release layout has [llength [$block getInsts]] cells, [dict size $start_wires] signal nets,\
  [llength $partition_nets] of them on partition pins"

# Read the patch
set patch [read_json $::env(ECO_PATCH)]
puts "eco: patch of [dict size [dict get $patch cells]] gates, [dict size [dict get $patch new_registers]] registers,\
  [llength [dict get $patch changed_endpoints]] endpoints"

proc mean {points} {
  set count [expr {double([llength $points])}]
  return [list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count)}] \
    [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count)}]]
}

# Find the pin behind a reference of the patch; an input port stands for its buffer's input
proc reference_pin {ref} {
  set block [ord::get_db_block]
  if {[dict exists $ref port]} {
    set bterm [$block findBTerm [dict get $ref port]]
    if {$bterm eq "NULL"} {
      return NULL
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [lindex $loads 0]
    }
    return $bterm
  }
  set inst [$block findInst [db_name [dict get $ref instance]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [dict get $ref pin]]
}

# Find the routed net of a reference: a pin's own net, or the output of an input port's buffer
proc reference_net {ref} {
  set pin [reference_pin $ref]
  if {$pin eq "NULL"} {
    return NULL
  }
  if {[dict exists $ref port] && [string match *dbITerm $pin]} {
    return [[[$pin getInst] findITerm X] getNet]
  }
  return [$pin getNet]
}

# Choose the net of a list of equal references for a pin at a point
# A net off the partitions comes first, since a partition's nets keep their release wiring, then the nearest one.
proc choose_net {refs point} {
  set best {}
  foreach ref $refs {
    set net [reference_net $ref]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set near [tcl::mathfunc::min {*}[lmap term [concat [$net getITerms] [$net getBTerms]] {distance [point_of $term] $point}]]
    lappend best [list $net [touches_partition $net] $near]
  }
  if {![llength $best]} {
    error "eco: no reference of [lindex $refs 0] is in the layout"
  }
  return [lindex [lsort -integer -index 1 [lsort -integer -index 2 $best]] 0 0]
}

# Choose the clock or reset net of a new register: that of the nearest release register on the same net
# in the netlist, whose net can take one more load within the kit's fanout limit of 8
proc choose_register_net {refs pin point} {
  set block [ord::get_db_block]
  set best {}
  foreach ref $refs {
    if {![dict exists $ref load] || [dict get $ref pin] ne $pin} continue
    set inst [$block findInst [db_name [dict get $ref instance]]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads >= 8} continue
    lappend best [list $net [distance [point_of $inst] $point]]
  }
  if {![llength $best]} {
    error "eco: no release register with room on its $pin net"
  }
  return [lindex [lsort -integer -index 1 $best] 0 0]
}

# Connect a pin, and keep the nets that lost a load for the sweep
set released {}
proc attach {iterm net} {
  global released
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released [$old getName]
  }
  $iterm connect $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

# Mend the layout from here on, with the router following every change
global_route -start_incremental

# Create the new gates and registers, the registers as scan flops
set new_cells {}
dict for {name cell} [dict get $patch cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] ${prefix}_[string trim $name _]]
  dict set new_cells $inst [dict get $cell pins]
}
dict for {name register} [dict get $patch new_registers] {
  set master [dict get $scan_twins [dict get $register master]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name [dict get $register instance]]]
  dict set new_cells $inst [dict get $register pins]
}

# Gather what pulls on each new cell: the pins of the release nets it joins, the endpoints it drives,
# and the new cells on its new nets
set pulls {}
set drivers {}
dict for {inst pins} $new_cells {
  dict set pulls $inst {}
  dict for {pin ref} $pins {
    if {[dict exists $ref new] && [[$inst findITerm $pin] isOutputSignal]} {
      dict set drivers [dict get $ref new] $inst
    }
  }
}
set members {}
dict for {inst pins} $new_cells {
  dict for {pin ref} $pins {
    if {[dict exists $ref new]} {
      dict lappend members [dict get $ref new] $inst
    } elseif {[dict exists $ref old] && $pin ni {CLK RESET_B}} {
      foreach old [dict get $ref old] {
        set term [reference_pin $old]
        if {$term ne "NULL"} {
          dict lappend pulls $inst [point_of $term]
        }
      }
    }
  }
}
set endpoints {}
foreach change [dict get $patch changed_endpoints] {
  if {[dict exists $change port]} {
    set bterm [$block findBTerm [dict get $change port]]
    set driver [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set term $bterm
    if {[llength $driver] == 1 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set term [$driver findITerm A]
    }
  } else {
    set term [[$block findInst [db_name [dict get $change old_instance]]] findITerm [dict get $change pin]]
  }
  lappend endpoints [list $term [dict get $change net]]
  if {[dict exists $change net new]} {
    dict lappend pulls [dict get $drivers [dict get $change net new]] [point_of $term]
  }
}

# Place each new cell at the mean of what pulls on it, the new cells among them, until the places settle
set centre [mean [concat {*}[dict values $pulls]]]
set targets {}
dict for {inst points} $pulls {
  dict set targets $inst $centre
}
for {set round 0} {$round < 100} {incr round} {
  dict for {inst points} $pulls {
    foreach {pin ref} [dict get $new_cells $inst] {
      if {![dict exists $ref new]} continue
      foreach other [dict get $members [dict get $ref new]] {
        if {$other ne $inst} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points]} {
      dict set targets $inst [mean $points]
    }
  }
}

# Connect the new cells: new nets by name, constants to a tie cell each, release nets by choice
set ties 0
dict for {inst pins} $new_cells {
  set point [dict get $targets $inst]
  dict for {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {[dict exists $ref new]} {
      set net [new_net [dict get $ref new]]
    } elseif {[dict exists $ref const]} {
      set tie [odb::dbInst_create $block [$db findMaster [expr {[dict get $ref const] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
        ${prefix}_tie_[incr ties]]
      set net [odb::dbNet_create $block ${prefix}_tie_$ties]
      [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] connect $net
      dict set new_cells $tie {}
      dict set targets $tie $point
    } elseif {$pin in {CLK RESET_B}} {
      set net [choose_register_net [dict get $ref old] $pin $point]
    } else {
      set net [choose_net [dict get $ref old] $point]
    }
    attach $iterm $net
  }
}

# Reconnect the changed endpoints
foreach endpoint $endpoints {
  lassign $endpoint term ref
  if {[dict exists $ref new]} {
    set net [new_net [dict get $ref new]]
  } else {
    set net [choose_net [dict get $ref old] [point_of $term]]
  }
  if {[string match *dbBTerm $term]} {
    lappend released [[$term getNet] getName]
    $term disconnect
    $term connect $net
  } else {
    attach $term $net
  }
}
puts "eco: [dict size $new_cells] cells added, [llength $endpoints] endpoints reconnected"

# Stitch the new registers into the nearest link of a clk chain between two release flops of the hub or the report
# A link is taken only where the first flop's output runs straight to the next one's scan input and neither is a
# synchronizer's first stage.
set registers [lmap name [dict keys [dict get $patch new_registers]] {
  $block findInst [db_name [dict get $patch new_registers $name instance]]
}]
if {![llength $registers]} {
  puts "scan: no new registers to stitch"
} else {
  set middle [mean [lmap inst $registers {dict get $targets $inst}]]
  set links {}
  set drain {^u_(hub|report)\.}
  foreach next [scan_flops] {
    if {$next in $registers || ![regexp $drain [$next getName]] || [string match $sync_first_stage [$next getName]]} continue
    set net [[$next findITerm SCD] getNet]
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1 || [[[lindex $driver 0] getMTerm] getName] ne "Q"} continue
    set previous [[lindex $driver 0] getInst]
    if {[$previous findITerm SCD] eq "NULL" || $previous in $registers || ![regexp $drain [$previous getName]]
        || [string match $sync_first_stage [$previous getName]]} continue
    if {[clock_root [$next findITerm CLK]] ne "clk" || [clock_root [$previous findITerm CLK]] ne "clk"} continue
    lappend links [list $previous $next [expr {[distance [point_of $previous] $middle] + [distance [point_of $next] $middle]}]]
  }
  if {![llength $links]} {
    error "scan: no straight clk link between two flops of the hub or the report"
  }
  lassign [lindex [lsort -integer -index 2 $links] 0] previous next
  set enable [[$previous findITerm SCE] getNet]
  set net [[$previous findITerm Q] getNet]
  set order [lsort -integer -index 1 [lmap inst $registers {list $inst [distance [point_of $previous] [dict get $targets $inst]]}]]
  foreach inst [lmap entry $order {lindex $entry 0}] {
    attach [$inst findITerm SCD] $net
    attach [$inst findITerm SCE] $enable
    set net [[$inst findITerm Q] getNet]
  }
  attach [$next findITerm SCD] $net
  puts "scan: [llength $registers] flops stitched between [$previous getName] and [$next getName]"
}

# Sweep the cells that drive nothing any more, with their nets, until none is left
# Registers, partitions, clock tree cells and the clock gates stay whatever they drive, and a diode goes only with its net.
proc kept {inst} {
  if {[$inst isBlock] || [$inst findITerm SCD] ne "NULL" || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc drives_something {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 1
    }
  }
  return 0
}

set swept {}
set queue $released
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [drives_something $net]} continue
  set outputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs]} {
    set inst [[lindex $outputs 0] getInst]
    if {[kept $inst]} continue
    set others [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? [$iterm getNet] : [continue]}
    }]
    if {[llength [lmap other $others {expr {[drives_something $other] ? $other : [continue]}}]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach iterm [$net getITerms] {
    lappend swept [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $swept] cells removed that drove nothing: [join $swept { }]"

# Find each cell a free stretch of row near its target, and take out the fill cells in that stretch
# Every cell that is not fill, apart from those to be placed, blocks its sites. So does the Metal1 and Metal2 wiring of
# the partition nets, which holds the tracks that the cell's pins are reached on. A fence's members take stretches
# inside it and other cells stretches outside every fence, as the detailed placer keeps them; repair puts a buffer of a
# fenced cell into the fence's group.
proc make_room {cells targets} {
  global partition_nets
  set block [ord::get_db_block]
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keep_out {}
  set tech [[ord::get_db] getTech]
  set pin_layers [list [$tech findLayer Metal1] [$tech findLayer Metal2]]
  foreach name $partition_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach_wire_shape $net shape layer via {
      if {$layer in $pin_layers} {
        lappend keep_out [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set taken {}
  set fill {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [dict exists $moving $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[is_filler $inst]} {
      dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set first_row [lindex [$block getRows] 0]
  set row_height [[$first_row getSite] getHeight]
  set bottom_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  foreach box $keep_out {
    lassign $box left bottom right upper
    for {set y [expr {$bottom_row + max(0, ($bottom - $bottom_row) / $row_height) * $row_height}]} {$y < $upper} {incr y $row_height} {
      dict lappend taken $y [list $left $right]
    }
  }
  set free {}
  foreach row [$block getRows] {
    set site [$row getSite]
    set width [$site getWidth]
    set height [$site getHeight]
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * $width}]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set spans {}
    set from $x
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$high <= $from || $low >= $end} continue
      if {$low > $from} {
        lappend spans [list $from $low]
      }
      set from [expr {max($from, $high)}]
    }
    if {$from < $end} {
      lappend spans [list $from $end]
    }

    # Cut the stretches at the fences, and name the fence of each piece, none outside them
    # A row that a fence covers only in part is left to neither side.
    set pieces [lmap span $spans {list {*}$span ""}]
    foreach fence $fences {
      lassign $fence region left bottom right upper
      if {$y + $height <= $bottom || $y >= $upper} continue
      set inside [expr {$y >= $bottom && $y + $height <= $upper}]
      set cut {}
      foreach piece $pieces {
        lassign $piece low high area
        if {$area ne "" || $high <= $left || $low >= $right} {
          lappend cut $piece
          continue
        }
        if {$low < $left} {
          lappend cut [list $low $left ""]
        }
        if {$inside} {
          lappend cut [list [expr {max($low, $left)}] [expr {min($high, $right)}] $region]
        }
        if {$high > $right} {
          lappend cut [list $right $high ""]
        }
      }
      set pieces $cut
    }

    # Keep each piece to whole sites, since wires and fences end anywhere
    foreach piece $pieces {
      lassign $piece low high area
      set low [expr {$x + (($low - $x + $width - 1) / $width) * $width}]
      set high [expr {$x + (($high - $x) / $width) * $width}]
      if {$high > $low} {
        dict lappend free $y [list $low $high $width [$row getOrient] $area]
      }
    }
  }
  set rows [lsort -integer [dict keys $free]]
  set cleared 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_width [$master getWidth]
    lassign [dict get $targets $inst] target_x target_y
    set target_x [expr {$target_x - $cell_width / 2}]
    set target_y [expr {$target_y - [$master getHeight] / 2}]
    set group [$inst getGroup]
    set fence [expr {$group eq "NULL" || [$group getRegion] eq "NULL" ? "" : [$group getRegion]}]
    set best {}
    foreach y [lsort -command [list apply {{target a b} {expr {abs($a - $target) - abs($b - $target)}}} $target_y] $rows] {
      set rise [expr {abs($y - $target_y)}]
      if {[llength $best] && $rise >= [lindex $best 0]} break
      foreach span [dict get $free $y] {
        lassign $span low high width orient area
        if {$area ne $fence || $high - $low < $cell_width} continue
        set x [expr {$low + round(double($target_x - $low) / $width) * $width}]
        set x [expr {min(max($x, $low), $low + (($high - $low - $cell_width) / $width) * $width)}]
        set cost [expr {$rise + abs($x - $target_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient $span]
        }
      }
    }
    if {![llength $best]} {
      error "placement: no room for [$inst getName]"
    }
    lassign $best cost x y orient span
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set right [expr {$x + $cell_width}]
    lassign $span low high width orient area
    set spans [lsearch -all -inline -exact -not [dict get $free $y] $span]
    if {$x > $low} {
      lappend spans [list $low $x $width $orient $area]
    }
    if {$right < $high} {
      lappend spans [list $right $high $width $orient $area]
    }
    dict set free $y $spans
    if {[dict exists $fill $y]} {
      set kept {}
      foreach entry [dict get $fill $y] {
        lassign $entry low high filler
        if {$low < $right && $high > $x} {
          odb::dbInst_destroy $filler
          incr cleared
        } else {
          lappend kept $entry
        }
      }
      dict set fill $y $kept
    }
  }
  return $cleared
}

# Legalize the new cells with every release cell held, and fail if a release cell moved
proc place_new {cells targets} {
  global start_cells
  set block [ord::get_db_block]
  set cleared [make_room $cells $targets]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isBlock]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 4]
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "placement: [llength $moved] release cells moved: [lrange $moved 0 19]"
  }
  puts "placement: [llength $cells] cells placed, $cleared fill cells taken out, no release cell moved"
}

# Route again the nets that the edits touched, with the other partition nets held
# A held partition net gives way where a violation names it, in up to five routes.
place_new [dict keys $new_cells] $targets
set changed_nets [reroute $start_pins $partition_nets 5]
check_routing change_patched

# Time the patched layout on extracted wires
extract_wires $build_dir/patched.spef
report_setup patched
report_wns -min -digits 3
dict set slack patched [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair the new paths alone: every release cell, and each partition net that the patch left alone, is held
# Only what is not dont_touch already is held and released again, so that the spare cells stay dont_touch.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach name $partition_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $changed_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $routed_hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# Place and route what the repair added or resized
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    dict set targets $inst [point_of $inst]
  }
}
puts "repair: [llength $repaired] cells added or resized"
if {[llength $repaired]} {
  place_new $repaired $targets
  lappend changed_nets {*}[reroute $before_repair $partition_nets 5]
  check_routing change_repaired
  extract_wires $build_dir/repaired.spef
  report_setup repaired
  report_wns -min -digits 3
} else {
  global_route -end_incremental
}
dict set slack repaired [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Fill the rows again with the release's fill cells, and finish the layout
finish_layout
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict set slack final [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Count the changes against the release layout, fill cells apart
set changes [cell_changes $start_cells]
foreach kind {added removed resized moved} {
  set $kind {}
  set ${kind}_fill 0
  foreach name [dict get $changes $kind] {
    set master [expr {$kind eq "removed" ? [lindex [dict get $start_cells $name] 0] : [[[$block findInst $name] getMaster] getName]}]
    if {[string match sg13g2_fill_* $master]} {
      incr ${kind}_fill
    } else {
      lappend $kind $name
    }
  }
}
set rerouted [rerouted_nets $start_wires]
set partition_rerouted [lmap name $rerouted {expr {$name in $partition_nets && $name ni $changed_nets ? $name : [continue]}}]
set channel [open $build_dir/reports/changes.txt w]
foreach kind {added removed resized moved} {
  foreach name [set $kind] {
    puts $channel "$kind $name"
  }
}
foreach name $rerouted {
  puts $channel "rerouted $name"
}
close $channel

puts [format "eco: cells added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
puts [format "eco: fill cells added %d, removed %d, resized %d, moved %d" $added_fill $removed_fill $resized_fill $moved_fill]
puts [format "eco: nets rerouted %d, on partition pins %d, of which %d kept their pins" [llength $rerouted] \
  [llength [lmap name $rerouted {expr {$name in $partition_nets ? $name : [continue]}}]] [llength $partition_rerouted]]
foreach name $partition_rerouted {
  puts "eco: partition net rerouted with its pins unchanged: $name"
}
dict for {step values} $slack {
  puts [format "eco: %-8s worst setup slack %.3f ns, worst hold slack %.3f ns" $step {*}$values]
}
puts "eco: done in [expr {[clock seconds] - $started}] s"
