# Views of a finished level, one corner a session

source flow/common/kit.tcl
source flow/common/antenna_figures.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)

# Write the hand-off views into a folder of their own, with the partitions' hand-off views under them;
# without one, write the partition's views for the top's flow
set handoff [info exists ::env(HANDOFF_DIR)]
if {$handoff} {
  set views $::env(HANDOFF_DIR)/$level
  set block_views [concat {*}[lmap {name folder} $block_views {list $name $::env(HANDOFF_DIR)/$name}]]
} else {
  set views $build_dir/views
}
file mkdir $views

read_kit $corner
read_db $build_dir/final.odb

# Leave the ports' driving cell out of the model, which would otherwise count it into every arc
set bare_ports 1
set clock_tree_built 1
read_constraints

# Time the extracted wires, with the capacitance scaled to the corner as the sign-off's parasitics are,
# since the kit's rules hold one nominal model
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$handoff} {
  set spef $views/${design}_$corner.spef
} else {
  set spef $build_dir/views_$corner.spef
}

# Take the sign-off's parasitics of the corner where the level names their folder, or else extract them here
if {[info exists view_parasitics]} {
  set extracted [glob -nocomplain $build_dir/$view_parasitics/${corner}_*.spef]
  if {[llength $extracted] != 1} {
    error "views: no sign-off parasitics of the $corner corner in $build_dir/$view_parasitics"
  }
  source scripts/timing_common.tcl
  file copy -force [lindex $extracted 0] $spef
  tee -variable messages [list read_spef $spef]
  set warning [unknown_warning views $messages]
  if {$warning ne ""} {
    error "views: [file tail [lindex $extracted 0]] does not fit the layout: $warning"
  }
  set loaded [unannotated_loads views]
  if {[llength $loaded]} {
    error "views: [llength $loaded] loaded nets have no sign-off parasitics, as [lindex $loaded 0]"
  }
  puts "views: parasitics at $corner taken from the sign-off's [file tail [lindex $extracted 0]]"
} else {
  set nominal $spef.nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT (\S+) (\S+)$} $text unit_line value unit]} {
    error "views: no capacitance unit in $nominal"
  }
  set channel [open $spef w]
  puts -nonewline $channel [string map [list $unit_line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
  close $channel
  file delete $nominal
  read_spef $spef
  puts "views: parasitics at $corner written, capacitance times $scale"
}
report_wns -digits 3
report_wns -min -digits 3

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: timing model at $corner written"

# Write the corner-free views once
if {$corner ne "slow"} {
  exit
}
if {!$handoff} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  add_antenna_figures $views/$design.lef $views/$design.lef
  puts "views: abstract written"
  exit
}

# Check that no signal can run on the supply pin layer, which the abstract then leaves open along the straps
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set supply_layer [$tech findLayer $supply_pin_layer]
set top_signal_layer [$tech findLayer [lindex [split $signal_layers -] end]]
if {[$supply_layer getRoutingLevel] <= [$top_signal_layer getRoutingLevel]} {
  error "views: signals may run on $supply_pin_layer, where the supply pins are"
}

# Collect the straps of the supply pins as lanes across the die
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set lanes {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} continue
      if {[$box getDX] > [$box getDY]} {
        lappend lanes [list [$box yMin] [$box yMax]]
        lappend directions horizontal
      } else {
        lappend lanes [list [$box xMin] [$box xMax]]
        lappend directions vertical
      }
    }
  }
}
set directions [lsort -unique $directions]
if {![llength $lanes] || [llength $directions] != 1} {
  error "views: expected straps of one direction on $supply_pin_layer, found [llength $lanes] ($directions)"
}

# Block the layer between the lanes, over the whole die
if {$directions eq "horizontal"} {
  set low [$die yMin]
  set high [$die yMax]
} else {
  set low [$die xMin]
  set high [$die xMax]
}
set rectangles {}
set edge $low
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane from to
  if {$from > $edge} {
    lappend rectangles [list $edge $from]
  }
  set edge [expr {max($edge, $to)}]
}
if {$edge < $high} {
  lappend rectangles [list $edge $high]
}
set obstruction "    LAYER $supply_pin_layer ;\n"
foreach span $rectangles {
  lassign $span from to
  if {$directions eq "horizontal"} {
    set corners [list [$die xMin] $from [$die xMax] $to]
  } else {
    set corners [list $from [$die yMin] $to [$die yMax]]
  }
  append obstruction "     RECT  [join [lmap value $corners {expr {$value / double($units)}}]] ;\n"
}

# Write the abstract with that layer's obstruction replaced
set abstract $build_dir/handoff_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set pattern "    LAYER $supply_pin_layer ;\n(?:     RECT \[^\n\]*\n)+"
if {$start < 0 || ![regexp -indices -start $start $pattern $text layer_lines]} {
  error "views: the abstract has no obstruction on $supply_pin_layer"
}
set text [string replace $text {*}$layer_lines $obstruction]
set opened $build_dir/handoff_opened.lef
set channel [open $opened w]
puts -nonewline $channel $text
close $channel
puts "views: $supply_pin_layer open along [llength $lanes] straps, [llength $rectangles] obstructions between them"

# Hold the pins' antenna figures to the routed level
add_antenna_figures $opened $views/$design.lef
file delete $abstract $opened
puts "views: abstract written"

# Write the netlist without fill, with the partitions' modules ahead of the top
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend fill [$master getName]
    }
  }
}
set own $build_dir/handoff_netlist.v
write_verilog -remove_cells $fill $own
set channel [open $views/$design.v w]
foreach {name folder} $block_views {
  set module [open $folder/$name.v]
  puts -nonewline $channel [read $module]
  close $module
}
set module [open $own]
puts -nonewline $channel [read $module]
close $module
close $channel
file delete $own
puts "views: netlist written without [llength $fill] fill masters"
