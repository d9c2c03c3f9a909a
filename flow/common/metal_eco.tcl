# Metal-only change of the routed top

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/change.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports
set started [clock seconds]

read_kit {slow fast}
read_db $::env(METAL_START)
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Report the worst setup slack at the slow corner and the worst hold slack at the fast one
proc corner_slacks {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Time the release layout on extracted wires
extract_wires $build_dir/start.spef
report_setup start
report_wns -min -digits 3
set slack [dict create start [corner_slacks]]

# Record every release cell and the wiring and pins of every net
set start_cells [cell_places]
set start_wires [net_wires]
set start_pins [net_pins]
puts "metal: release layout has [dict size $start_cells] cells, [dict size $start_wires] signal nets"

# Read the binding
set binding [read_json $::env(METAL_BINDING)]
foreach key {gates registers loads} {
  if {![dict exists $binding $key]} {
    dict set binding $key {}
  }
}
puts "metal: binding of [dict get $binding patch]: [llength [dict get $binding gates]] gates,\
  [llength [dict get $binding registers]] registers, [llength [dict get $binding loads]] loads"

# Spare cells and their islands
proc island_of {inst} {
  if {![regexp {^spare_([0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> island]} {
    error "metal: [$inst getName] is no spare cell"
  }
  return $island
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_[0-9]+_tie(lo|hi)[0-9]+_net$} [$net getName]]}]
}

proc sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc drivers {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

# Tell whether a spare is free: inputs on tie nets, outputs open, and a flop's scan pins left to its chain
proc is_free {inst} {
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($flop && $pin in {SCD SCE CLK Q})} continue
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# Find the tie net of an island for one more pin, within the kit's fanout limit of 8
proc tie_net {island value} {
  set kind [expr {$value ? "tiehi" : "tielo"}]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_${island}_${kind}*_net [$net getName]] && [sinks $net] < 8} {
      return $net
    }
  }
  error "metal: island $island has no $kind net with room"
}

# Find the net of a binding's reference: a net of the layout, a new net, or a tie net of the spare's island
set new_nets {}
proc reference_net {ref island} {
  global new_nets
  set block [ord::get_db_block]
  if {[dict exists $ref net]} {
    set net [$block findNet [db_name [dict get $ref net]]]
    if {$net eq "NULL"} {
      error "metal: no net [dict get $ref net] in the layout"
    }
    return $net
  }
  if {[dict exists $ref new]} {
    set name [db_name [dict get $ref new]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend new_nets $name
    } elseif {$name ni $new_nets} {
      error "metal: new net [dict get $ref new] is in the layout already"
    }
    return $net
  }
  if {[dict exists $ref tie] && $island ne ""} {
    return [tie_net $island [dict get $ref tie]]
  }
  error "metal: reference {$ref} names no net"
}

# Move a pin onto a net, and keep its first net for the report
# The database refuses to move pins of dont_touch cells and nets, so the spare and its tie nets are freed for the move
# and then marked again, as the flow keeps them.
set moves {}
proc move_pin {iterm net} {
  global moves
  set old [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set kept [lmap object [list [$iterm getInst] $old $net] {
    expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
  }]
  foreach object $kept {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  if {![dict exists $moves $name]} {
    dict set moves $name [list $iterm [expr {$old eq "NULL" ? "-" : [$old getName]}]]
  }
}

# Follow a clock pin back to its port and tell whether a clock gate lies on the way
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [drivers $net]
    if {[llength $driver] != 1} break
    set inst [[lindex $driver 0] getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return 0
}

proc nearest_pin {net point} {
  return [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance [point_of $iterm] $point}]]
}

# Find the clock leaves of a module: the nets on the clock pins of its flops that come from the clock port
# with no clock gate on the way
proc module_leaves {clock module} {
  set leaves {}
  foreach inst [scan_flops] {
    if {![string match $module.* [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[clock_root $iterm] eq $clock && ![gated $iterm]} {
      lappend leaves [$iterm getNet]
    }
  }
  return [lsort -unique $leaves]
}

# Choose the clock leaf of a bound register: the nearest leaf of the module with room for one more sink
# within the kit's fanout limit of 8
proc clock_leaf {clock module point} {
  set best {}
  foreach net [module_leaves $clock $module] {
    if {[sinks $net] < 8} {
      lappend best [list $net [nearest_pin $net $point]]
    }
  }
  if {![llength $best]} {
    error "metal: no leaf of $clock in $module has room for another sink"
  }
  return [lindex [lsort -integer -index 1 $best] 0 0]
}

# Follow a reset net back through buffers to the net that the buffers share
proc reset_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [drivers $net]
    if {[llength $driver] != 1} break
    set inst [[lindex $driver 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Choose the reset net of a bound register: that of the named register, or else the nearest net of the same reset
# with room within the fanout limit
proc reset_net {reference point} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $reference]]
  if {$inst eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
    error "metal: no register $reference with a reset in the layout"
  }
  set net [[$inst findITerm RESET_B] getNet]
  if {[sinks $net] < 8} {
    return $net
  }
  set root [reset_root $net]
  set best {}
  foreach other [scan_flops] {
    set candidate [[$other findITerm RESET_B] getNet]
    if {[dict exists $best [$candidate getName]] || [sinks $candidate] >= 8 || [reset_root $candidate] ne $root} continue
    dict set best [$candidate getName] [list $candidate [nearest_pin $candidate $point]]
  }
  if {![dict size $best]} {
    error "metal: no net of the reset of $reference has room for another sink"
  }
  return [lindex [lsort -integer -index 1 [dict values $best]] 0 0]
}

# Find a free spare of a kind
proc find_spare {name kind} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal: no spare $name in the layout"
  }
  island_of $inst
  if {![string match spare_*_$kind\[0-9\]* $name]} {
    error "metal: spare $name is no $kind"
  }
  if {![is_free $inst]} {
    error "metal: spare $name is taken already"
  }
  return $inst
}

# Mend the layout from here on, with the router following every change
global_route -start_incremental

# Bind the gates: move their pins off the tie nets onto the named nets
# The pins' tie nets are kept, so that a gate can be given back to its island.
set taken {}
foreach gate [dict get $binding gates] {
  set inst [find_spare [dict get $gate spare] [dict get $gate kind]]
  set island [island_of $inst]
  set ties {}
  dict for {pin ref} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$inst getName] has no pin $pin"
    }
    set net [reference_net $ref $island]
    if {[$iterm isOutputSignal] && [llength [drivers $net]]} {
      error "metal: [$inst getName]/$pin would drive [$net getName], which has a driver"
    }
    dict set ties $pin [$iterm getNet]
    move_pin $iterm $net
  }
  dict set taken [$inst getName] [list gate $island [dict get $gate function] $ties]
}

# Bind the registers: D onto its net, the clock onto a hub leaf and the reset onto the named register's net
# The scan pins stay, so that the flop keeps its place on the chain.
set left_leaves {}
set module_leaves {}
foreach register [dict get $binding registers] {
  set inst [find_spare [dict get $register spare] flop]
  set island [island_of $inst]
  set point [point_of $inst]
  if {[[$inst findITerm Q] getNet] eq "NULL" || [[[$inst findITerm Q] getNet] getName] ne [db_name [dict get $register q_net]]} {
    error "metal: [$inst getName] drives no net [dict get $register q_net]"
  }
  dict for {pin ref} [dict get $register pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $pin in {SCD SCE Q}} {
      error "metal: [$inst getName] pin $pin can't be bound"
    }
    if {[dict exists $ref clock]} {
      dict set module_leaves "[dict get $ref clock] in [dict get $ref near]" [module_leaves [dict get $ref clock] [dict get $ref near]]
      set net [clock_leaf [dict get $ref clock] [dict get $ref near] $point]
      set old [$iterm getNet]
      if {$old ne "NULL" && [sinks $old] == 1} {
        lappend left_leaves [$old getName]
      }
    } elseif {[dict exists $ref reset_like]} {
      set net [reset_net [dict get $ref reset_like] $point]
    } else {
      set net [reference_net $ref $island]
    }
    move_pin $iterm $net
  }
  dict set taken [$inst getName] [list register $island [dict get $register register] {}]
}

# Move each listed load from its old net onto its new one
foreach load [dict get $binding loads] {
  set inst [$block findInst [db_name [dict get $load instance]]]
  if {$inst eq "NULL" || [$inst findITerm [dict get $load pin]] eq "NULL"} {
    error "metal: no pin [dict get $load instance]/[dict get $load pin] in the layout"
  }
  set iterm [$inst findITerm [dict get $load pin]]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [db_name [dict get $load from]]} {
    error "metal: [dict get $load instance]/[dict get $load pin] is not on [dict get $load from]"
  }
  move_pin $iterm [reference_net [dict get $load to] ""]
}

# Fail on a new net without a driver or a load
foreach name $new_nets {
  set net [$block findNet $name]
  if {[llength [drivers $net]] != 1 || ![sinks $net]} {
    error "metal: new net $name has [llength [drivers $net]] drivers and [sinks $net] loads"
  }
}
puts "metal: [dict size $taken] spares bound, [dict size $moves] pins moved, [llength $new_nets] new nets"

# Keep a clock buffer that lost its last sink as it is, since a metal-only change removes no cell
# It is marked dont_touch, so that the load check passes it by as it does the spare cells.
foreach name $left_leaves {
  foreach iterm [drivers [$block findNet $name]] {
    [$iterm getInst] setDoNotTouch 1
    puts "metal: [[$iterm getInst] getName] drives no sink any more, its last one was bound"
  }
}

# Count antenna violations, cure those left by layer hops with every other net held, and fail on any still left
proc cure_antennas {nets} {
  global build_dir hold signal_layers
  set count [check_antennas -report_file $build_dir/reports/change_antennas.rpt]
  if {$count} {
    puts "metal: $count antenna violations after the route, cured by layer hops"
    set held [hold_wires [lmap name $hold {expr {$name in $nets ? [continue] : $name}}]]
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] 1] \
      -output_drc $build_dir/reports/change_route_drc.rpt -bridge_antennas
    release_wires $held
    set count [check_antennas -report_file $build_dir/reports/change_antennas.rpt]
  }
  if {$count} {
    error "metal: $count antenna violations left after layer hops"
  }
  return $count
}

# Route the nets whose pins changed, and only those, with every other signal and clock net held exactly
# Antennas on the new wires are cured by layer hops alone, since a diode would be a new cell.
set hold [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}}]
set changed_nets [reroute $start_pins $hold 1 -bridge_antennas]
set antennas [cure_antennas $changed_nets]
check_routing change

# Tell whether a limit report leaves less than the margin of a slew or load limit
# The stage's extraction read 0.290 pF on a net of an earlier binding where the sign-off read 0.302 pF, over the limit
# of 0.300 pF, so a changed net must keep 5% of its limit.
set limit_margin 0.05
proc near_limit {text} {
  global limit_margin
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} continue
    if {$section in {slew capacitance} && [regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+\(} $line -> limit slack]} {
      if {$slack < $limit_margin * $limit} {
        return 1
      }
    }
  }
  return 0
}

# Gather the violations of the changed nets and the paths through them
# A path counts below the flow's margins, setup at the slow corner and hold at the fast one, and a net on any limit
# of slew, load or fanout.
proc violations {nets} {
  global setup_margin routed_hold_margin
  set block [ord::get_db_block]
  set found {}
  set signals [lmap name $nets {expr {[[$block findNet $name] getSigType] eq "CLOCK" ? [continue] : $name}}]
  foreach {kind corner margin} [list max slow $setup_margin min fast $routed_hold_margin] {
    if {![llength $signals]} break
    foreach path [find_timing_paths -through [get_nets $signals] -path_delay $kind -corner $corner -slack_max $margin \
        -group_path_count 100 -endpoint_path_count 1] {
      set cells [lmap point [get_property $path points] {regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}}]
      lappend found [list [expr {$kind eq "max" ? "setup" : "hold"}] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [lsort -unique $cells]]
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} continue
    tee -variable text [list report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets $name] -digits 4]
    if {[string match *VIOLATED* $text] || [near_limit $text]} {
      lappend found [list limit $name {} [lmap iterm [$net getITerms] {[$iterm getInst] getName}]]
    }
  }
  return $found
}

proc changed_slacks {nets} {
  set block [ord::get_db_block]
  set signals [get_nets [lmap name $nets {expr {[[$block findNet $name] getSigType] eq "CLOCK" ? [continue] : $name}}]]
  set slacks {}
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -through $signals -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend slacks [get_property [lindex $paths 0] slack]
    } else {
      lappend slacks none
    }
  }
  return $slacks
}

# Give a gate's pins to another free spare of its kind and the gate back to its island
proc swap_gate {old new} {
  global taken
  lassign [dict get $taken [$old getName]] kind island function ties
  set new_island [island_of $new]
  set new_ties {}
  foreach iterm [$old getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $ties $pin]} continue
    set other [$new findITerm $pin]
    set net [$iterm getNet]
    dict set new_ties $pin [$other getNet]
    if {[is_tie_net $net]} {
      set net [tie_net $new_island [string match *tiehi* [$net getName]]]
    }
    move_pin $other $net
    if {[dict get $ties $pin] eq "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      move_pin $iterm [dict get $ties $pin]
    }
  }
  dict unset taken [$old getName]
  dict set taken [$new getName] [list gate $new_island $function $new_ties]
  puts "metal: [$old getName] given back, its pins moved to [$new getName]"
}

# Choose for a bound gate the free spare of its master nearest to the other pins of its nets
proc better_spare {inst} {
  global taken
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [is_tie_net $net]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [point_of $other]
      }
    }
  }
  set cost [::tcl::mathop::+ 0 {*}[lmap point $points {distance $point [point_of $inst]}]]
  set best ""
  foreach candidate [$block getInsts] {
    if {[$candidate getMaster] ne [$inst getMaster] || ![string match spare_* [$candidate getName]]
        || [dict exists $taken [$candidate getName]] || ![is_free $candidate]} continue
    set here [::tcl::mathop::+ 0 {*}[lmap point $points {distance $point [point_of $candidate]}]]
    if {$here < $cost} {
      set cost $here
      set best $candidate
    }
  }
  return $best
}

# Time the bound logic on extracted wires, and mend a violation by moving a bound gate to a nearer spare of its kind
# A hold violation is left to fail the stage, since its cure would be a spare buffer in the path.
for {set round 1} {1} {incr round} {
  set step [expr {$round == 1 ? "bound" : "repaired"}]
  extract_wires $build_dir/$step.spef
  report_setup $step
  report_wns -min -digits 3
  dict set slack $step [corner_slacks]
  set found [violations $changed_nets]
  if {![llength $found]} break
  set swaps {}
  foreach violation $found {
    lassign $violation kind where value cells
    if {$kind eq "limit"} {
      puts "metal: limit violation on net $where"
    } else {
      puts [format "metal: %s violation at %s, slack %.3f ns" $kind $where $value]
    }
    if {$kind eq "hold"} continue
    foreach name $cells {
      if {[dict exists $taken $name] && [lindex [dict get $taken $name] 0] eq "gate" && ![dict exists $swaps $name]} {
        set new [better_spare [$block findInst $name]]
        if {$new ne ""} {
          dict set swaps $name $new
        }
      }
    }
  }
  if {![dict size $swaps]} {
    error "metal: [llength $found] violations on the changed paths, and no bound gate can move nearer its pins"
  }
  if {$round == 3} {
    error "metal: [llength $found] violations on the changed paths are left after moving bound gates twice"
  }
  set before [net_pins]
  global_route -start_incremental
  dict for {name new} $swaps {
    swap_gate [$block findInst $name] $new
  }
  lappend changed_nets {*}[reroute $before $hold 1 -bridge_antennas]
  set changed_nets [lsort -unique $changed_nets]
  set antennas [cure_antennas $changed_nets]
  check_routing change_repaired
}
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return "none, no timed path"
  }
  return [format "%.3f ns" $value]
}
lassign [changed_slacks $changed_nets] setup_slack hold_slack
puts "metal: changed paths worst setup slack [slack_text $setup_slack] at slow, worst hold slack [slack_text $hold_slack] at fast"

# Check that the clock nets routed again keep the non-default rule that they have, and that their new wires use it
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    puts "metal: clock net $name keeps [check_wire_rule $net]"
  }
}
dict for {where nets} $module_leaves {
  set ruled [lmap net $nets {expr {[$net getNonDefaultRule] eq "NULL" ? [continue] : $net}}]
  puts "metal: [llength $ruled] of the [llength $nets] leaves of $where have a non-default rule"
}

# Check that no cell was added, removed, resized or moved, fill and diodes included
set changes [cell_changes $start_cells]
puts [format "metal: cells added %d, removed %d, resized %d, moved %d" {*}[lmap {kind names} $changes {llength $names}]]
if {[llength [concat {*}[dict values $changes]]]} {
  error "metal: cells changed: [lrange [concat {*}[dict values $changes]] 0 19]"
}

# Check that only the changed nets were routed again
set rerouted [rerouted_nets $start_wires]
set strays [lmap name $rerouted {expr {$name in $changed_nets ? [continue] : $name}}]
if {[llength $strays]} {
  error "metal: [llength $strays] held nets were routed again: [lrange $strays 0 19]"
}

# Check and write the layout, without new fill
check_placement -verbose
check_routing final 1
check_macros $macro_halo
check_supplies

# Count the bound spares as logic in the load check, which passes dont_touch cells by and so would not see their loads
set bound [lmap name [dict keys $taken] {$block findInst $name}]
set freed [lmap inst $bound {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $freed {
  $inst setDoNotTouch 0
}
check_loads
foreach inst $freed {
  $inst setDoNotTouch 1
}
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Report it on extracted wires
extract_wires $build_dir/final.spef
report_setup final
report_wns -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
dict set slack final [corner_slacks]

# Write the changes and the spares taken
set channel [open $build_dir/reports/changes.txt w]
dict for {name move} $moves {
  lassign $move iterm first
  set last [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  if {$last ne $first} {
    puts $channel "moved $name from $first to $last"
  }
}
foreach name [lsort $rerouted] {
  puts $channel "rerouted $name"
}
close $channel
set channel [open $build_dir/reports/spares_taken.txt w]
puts $channel "# instance island function nets"
dict for {name entry} $taken {
  lassign $entry kind island function
  set nets [lmap iterm [[$block findInst $name] getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue]
      : "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }]
  puts $channel "$name $island $function [join $nets { }]"
}
close $channel

# Sum up
set kinds {}
dict for {name entry} $taken {
  dict incr kinds [regsub {[0-9]+$} [lindex [split $name _] 2] {}]
}
puts "metal: nets rerouted [llength $rerouted]"
set islands [lsort -unique [lmap entry [dict values $taken] {lindex $entry 1}]]
if {[dict size $taken]} {
  puts "metal: spares used [dict size $taken] on [expr {[llength $islands] == 1 ? "island" : "islands"}] [join $islands {, }]:\
    [join [lmap {kind count} $kinds {list $count $kind}] {, }]"
} else {
  puts "metal: no spare gate or flop used"
}
dict for {step values} $slack {
  puts [format "metal: %-8s worst setup slack %.3f ns at slow, worst hold slack %.3f ns at fast" $step {*}$values]
}
puts "metal: $antennas antenna violations"
puts "metal: done in [expr {[clock seconds] - $started}] s"
