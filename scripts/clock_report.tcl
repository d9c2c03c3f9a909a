# Clock arrival report of the top

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/$level/setup.tcl
if {[info exists ::env(BLOCK_VIEW_DIR)] && [llength $block_views]} {
  set block_views [list [lindex $block_views 0] $::env(BLOCK_VIEW_DIR)]
}

set corner $::env(CORNER)
set layout $::env(LAYOUT)
set parasitics $::env(PARASITICS)
set gate_cell sg13g2_slgcp_1

# Read the layout, a stage database or a sign-off run's DEF, and its wires
read_kit [list $corner]
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set clock_tree_built 1
read_constraints
if {$parasitics eq ""} {
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  set spef [expr {[file isfile $parasitics] ? $parasitics : [glob -nocomplain $parasitics/${corner}_*.spef]}]
  if {[llength $spef] != 1} {
    error "clock report: no parasitics of the $corner corner in $parasitics"
  }
  read_spef $spef
  set wires "extracted, [file tail $spef]"
}
set block [ord::get_db_block]
puts "clock report $corner: [file tail $layout], $wires"

# Take the slack with the derates, then the arrivals without them, as the sign-off gives latency
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
unset_timing_derate

# Read the partition's earliest and latest insertion delay from its timing view, as tables over the slew at its clk pin
set tables {}
if {[llength $block_views]} {
  set view [lindex $block_views 1]/[lindex $block_views 0]_$corner.lib
  set file [open $view]
  set liberty [read $file]
  close $file
  foreach bound {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $bound]
    if {![regexp $pattern $liberty -> template values]} {
      error "clock report: no $bound insertion delay table in $view"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $liberty -> steps]} {
      error "clock report: no template $template in $view"
    }
    dict set tables $bound [list [split $steps ,] [split $values ,]]
  }
}

# Interpolate the latest, or the earliest, insertion delay at a slew
proc insertion {slew {bound max}} {
  global tables
  lassign [dict get $tables $bound] steps values
  set last [expr {[llength $steps] - 2}]
  for {set index 0} {$index <= $last} {incr index} {
    set low [lindex $steps $index]
    set high [lindex $steps [expr {$index + 1}]]
    if {$slew <= $high || $index == $last} {
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}]
    }
  }
}

# Give a pin's late arrival in ns
proc arrival {pin} {
  expr {[[get_pins $pin] arrival rise max] * 1e9}
}

# Average a list of numbers
proc mean {numbers} {
  expr {[tcl::mathop::+ {*}$numbers] / double([llength $numbers])}
}

# Report each partition's clk pin and the arrival at its registers
if {![info exists partitions]} {
  set partitions {}
}
set partition_arrivals {}
set partition_bounds {}
foreach band $partitions {
  set pin [arrival $band/clk]
  set slew [get_property [get_pins $band/clk] slew_max]
  set inside [insertion $slew]
  dict set partition_arrivals $band [expr {$pin + $inside}]
  lappend partition_bounds [expr {$pin + [insertion $slew min]}] [expr {$pin + $inside}]
  puts [format "clock report %s: %s clk pin %.3f ns, insertion %.3f ns, registers %.3f ns" $corner $band $pin $inside \
    [dict get $partition_arrivals $band]]
}
if {[llength $partitions]} {
  set pins [lmap band $partitions {arrival $band/clk}]
  puts [format "clock report %s: partition pin skew %.3f ns" $corner \
    [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
}

# Find the register clock pins behind a clock gate, through buffers
proc gated_registers {gate} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
    }
  }
  if {![llength $pins]} {
    error "clock report: no registers behind $gate"
  }
  return $pins
}

# Report each station against its partition's registers
foreach side {west east} module {u_distributor u_merge} {
  foreach band $partitions {
    set index [string index $band end]
    set gate "$module.gen_station\\\[$index\\\].u_gate.u_cell"
    set station [mean [lmap pin [gated_registers $gate] {arrival $pin}]]
    puts [format "clock report %s: %s station %s registers %.3f ns, %+.3f ns from the partition's" $corner $side $index \
      $station [expr {$station - [dict get $partition_arrivals $band]}]]
  }
}

# Report the level's own registers on clk, and the cells of both clock networks
set own {}
set registers {}
set count 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isSequential] && [$master getName] ne $gate_cell} {
    set pin [get_pins $name/CLK]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock {clk hclk} {
      if {$clock in $names} {
        dict lappend registers $clock [arrival $name/CLK]
      }
    }
    if {"clk" in $names} {
      lappend own [arrival $name/CLK]
    }
  } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
    set output [get_pins $name/[expr {$kind eq "inv" ? "Y" : "X"}]]
    if {[get_property $output clocks] ne ""} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
}
if {![llength $own]} {
  error "clock report: no registers on clk"
}
puts [format "clock report %s: own registers %d, mean %.3f ns, spread %.3f ns" $corner [llength $own] [mean $own] \
  [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]]
puts [format "clock report %s: clock buffers %d, %.0f um2" $corner $count $area]
puts [format "clock report %s: setup slack %.3f ns, hold slack %.3f ns, test pins free" $corner \
  $setup_slack $hold_slack]

# Give each clock's insertion delay at the block's registers, the partitions' included, and its mean arrival at the
# level's own registers
set block {}
foreach clock {clk hclk} {
  if {![dict exists $registers $clock]} continue
  set arrivals [dict get $registers $clock]
  set ends $arrivals
  if {$clock eq "clk"} {
    lappend ends {*}$partition_bounds
  }
  set figures [list [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] [mean $arrivals]]
  dict set block $clock $figures
  puts [format "clock report %s: %s insertion %.3f to %.3f ns, mean arrival %.3f ns at %d registers" $corner $clock \
    {*}$figures [llength $arrivals]]
}

# Write the figures as rows of the release table, named by the source of the parasitics
if {[info exists ::env(CLOCK_TABLE)]} {
  set channel [open $::env(CLOCK_TABLE) a]
  dict for {clock figures} $block {
    set values [lmap value $figures {format %.3f $value}]
    puts $channel [join [list $level $clock $corner $::env(CLOCK_SOURCE) {*}$values] \t]
  }
  close $channel
}

# Hold the figures to the release table, within 0.10 ns at slow and 0.05 ns at fast
set tolerances {slow 0.10 fast 0.05}
if {[info exists ::env(CLOCK_REFERENCE)] && [dict exists $tolerances $corner]} {
  set reference $::env(CLOCK_REFERENCE)
  set source $::env(CLOCK_SOURCE)
  set tolerance [dict get $tolerances $corner]
  set file [open $reference]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "level\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      error "clock report: unreadable line in $reference: $line"
    }
    dict set rows [join [lrange $fields 0 3] /] [lrange $fields 4 6]
  }
  close $file
  set breaches 0
  dict for {clock figures} $block {
    set key $level/$clock/$corner/$source
    if {![dict exists $rows $key]} {
      error "clock report: $reference has no row for $clock of $level at $corner on the $source parasitics"
    }
    set gaps {}
    foreach name {earliest latest mean} value $figures release [dict get $rows $key] {
      set gap [expr {$value - $release}]
      lappend gaps [format "%s %+.3f" $name $gap]
      if {abs($gap) > $tolerance + 1e-9} {
        incr breaches
        puts [format "clock report %s: FAIL, %s %s %.3f ns against %.3f ns of the release, limit %.2f ns" $corner \
          $clock $name $value $release $tolerance]
      }
    }
    puts "clock report $corner: $clock against [file tail $reference] on the $source parasitics:\
      [join $gaps {, }] ns, limit $tolerance ns"
  }
}

# Hold the mean arrivals to the figures of the open item as it was listed, which a later layout may not exceed
set late 0
if {[info exists ::env(CLOCK_LISTED)] && [dict exists $tolerances $corner]} {
  set listed $::env(CLOCK_LISTED)
  set file [open $listed]
  set bounds {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "level\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "clock report: unreadable line in $listed: $line"
    }
    dict set bounds [join [lrange $fields 0 2] /] [lindex $fields 3]
  }
  close $file
  dict for {clock figures} $block {
    set key $level/$clock/$corner
    if {![dict exists $bounds $key]} {
      error "clock report: $listed has no row for $clock of $level at $corner"
    }
    set mean [format %.3f [lindex $figures 2]]
    set bound [dict get $bounds $key]
    if {$mean > $bound} {
      incr late
      puts [format "clock report %s: FAIL, %s mean %.3f ns later than the listed %.3f ns" $corner $clock $mean $bound]
    } else {
      puts [format "clock report %s: %s mean %.3f ns, no later than the listed %.3f ns" $corner $clock $mean $bound]
    }
  }
}
if {[info exists breaches] && $breaches} {
  error "clock report: $breaches figures outside the release's tolerance[expr {$late ? ", $late later than listed" : ""}]"
}
if {$late} {
  error "clock report: $late mean arrivals later than listed"
}

# Report the power of the clock networks at the default activity
if {$corner eq "typ"} {
  tee -variable power report_power
  if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> clock_power] ||
      ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total_power]} {
    error "clock report: no clock power in the power report"
  }
  puts [format "clock report %s: clock power %.2f mW of %.2f mW in the top's cells" $corner \
    [expr {$clock_power * 1e3}] [expr {$total_power * 1e3}]]
}
