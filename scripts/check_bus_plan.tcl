# Bus plan of the top

set level $::env(LEVEL)
set def $::env(DEF)
set failures 0

# Partition signals use Metal1 to Metal5, so the top may cross a partition only above them
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_depth 2.0

# Registers at pins lie within the wire that the port budgets allow them
set register_reach 150.0
set top_edges {
  west {tone_*}
  east {eq_* err_*}
  north {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
  south {clk rst_n hclk hresetn test_mode scan_en scan_in* scan_out*}
}
set partition_edges {
  west {tone_* clk rst_n test_mode scan_en scan_in* scan_out*}
  east {eq_* err_* acc_*}
}
set buses {
  tone {tone_valid tone_lead tone_data* tone_upper*}
  equalized {eq_valid eq_first eq_data*}
  report {err_arm err_release err_req err_addr* err_full err_rvalid err_rdata*}
  access {acc_req acc_write acc_addr* acc_wdata* acc_ack acc_rdata*}
  clock {clk}
  reset {rst_n}
  scan {scan_in* scan_out* scan_en test_mode}
}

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

proc plain {name} {
  string map {\\ {}} $name
}

if {[catch {
  source flow/common/kit.tcl
  source flow/$level/setup.tcl
  read_kit typ
  read_def $def
} message]} {
  puts "FAIL: the layout can't be read: $message"
  exit 1
}
puts "checking $def against the bus plan"

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set bands {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL: partition $name missing"
    exit 1
  }
  lappend bands $inst
}
set first [[lindex $bands 0] getBBox]
set west_strip [list [$core xMin] [$first xMin]]
set east_strip [list [$first xMax] [$core xMax]]
set half_channel [expr {round($channel / 2 * [$block getDbUnitsPerMicron])}]

# Cells of the top by the RTL name they carry
proc cells_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells whose centre lies outside a box, as {xmin ymin xmax ymax}
proc outside {cells box} {
  lassign $box x0 y0 x1 y1
  set stray {}
  foreach inst $cells {
    lassign [centre $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      lappend stray [plain [$inst getName]]
    }
  }
  return $stray
}

proc span {cells} {
  set ys [lmap inst $cells {lindex [centre $inst] 1}]
  format "%.0f to %.0f um" [microns [tcl::mathfunc::min {*}$ys]] [microns [tcl::mathfunc::max {*}$ys]]
}

proc away {stray} {
  if {![llength $stray]} {
    return "0 away"
  }
  return "[llength $stray] away, as [lindex $stray 0]"
}

# Stations: west ones in the west strip beside their band, east ones in the east strip beside it
foreach band $bands index {0 1 2 3} {
  set box [$band getBBox]
  set low [expr {[$box yMin] - $half_channel}]
  set high [expr {[$box yMax] + $half_channel}]
  set west [cells_matching "^u_distributor\\.(gen_station\\\[$index\\\]\\.|station_(valid|lead)\\\[$index\\\])"]
  set east [cells_matching "^u_merge\\.(gen_station\\\[$index\\\]\\.|station_valid\\\[$index\\\])"]
  foreach {side cells strip} [list west $west $west_strip east $east $east_strip] {
    set stray [outside $cells [list [lindex $strip 0] $low [lindex $strip 1] $high]]
    verdict [expr {[llength $cells] && ![llength $stray]}] [format "%s station of %s: %d cells in the %s strip beside the band, at %s%s" \
      $side [$band getName] [llength $cells] $side [span $cells] [expr {[llength $stray] ? ", [llength $stray] away, as [lindex $stray 0]" : ""}]]
  }
}

# Input register at the tone pins, output register and merge in the east strip, AHB slave at its north end
set tone_ys [lmap bterm [$block getBTerms] {
  if {![string match tone_* [$bterm getName]]} continue
  [$bterm getBBox] yCenter
}]
set input_register [cells_matching {^u_distributor\.input_}]
set reach [expr {round($register_reach * [$block getDbUnitsPerMicron])}]
set stray [outside $input_register [list {*}$west_strip [expr {[tcl::mathfunc::min {*}$tone_ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$tone_ys] + $reach}]]]
verdict [expr {[llength $input_register] && ![llength $stray]}] \
  "top input register: [llength $input_register] cells in the west strip within $register_reach um of the tone pins ([llength $stray] away)"
set merge [cells_matching {^u_merge\.}]
set stray [outside $merge [list [lindex $east_strip 0] [$core yMin] [lindex $east_strip 1] [$core yMax]]]
verdict [expr {[llength $merge] && ![llength $stray]}] "merge and output register: [llength $merge] cells in the east strip ([away $stray])"
foreach unit {u_report u_hub u_ahb_slave} {
  set cells [cells_matching "^$unit\\."]
  set stray [outside $cells [list [lindex $east_strip 0] [$core yMin] [lindex $east_strip 1] [$core yMax]]]
  verdict [expr {[llength $cells] && ![llength $stray]}] "$unit: [llength $cells] cells in the east strip ([away $stray])"
}
set slave [cells_matching {^u_ahb_slave\.}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_half [lmap inst $slave {expr {[lindex [centre $inst] 1] < $middle ? $inst : [continue]}}]
verdict [expr {[llength $slave] && ![llength $south_half]}] "u_ahb_slave in the north half, at [span $slave]"

# No cell of the top inside a partition
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set box [$inst getBBox]
  foreach band $bands {
    set keep [$band getBBox]
    if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
      lappend inside [plain [$inst getName]]
    }
  }
}
verdict [expr {![llength $inside]}] "no cell of the top inside a partition ([llength $inside] found [lrange $inside 0 2])"

# No wire of the top over a partition on its layers, beyond the reach of the partition's pins
set depth [expr {round($pin_depth * [$block getDbUnitsPerMicron])}]
set shape [odb::dbShape]
set routed 0
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set name [$net getName]
  set routed_length($name) 0
  set routed_layers($name) {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    incr routed_length($name) [expr {max([$shape getDX], [$shape getDY])}]
    if {$layer ni $routed_layers($name)} {
      lappend routed_layers($name) $layer
    }
    if {$layer ni $partition_layers} continue
    foreach band $bands {
      set keep [$band getBBox]
      if {[$shape xMin] < [$keep xMax] - $depth && [$keep xMin] + $depth < [$shape xMax] &&
          [$shape yMin] < [$keep yMax] - $depth && [$keep yMin] + $depth < [$shape yMax]} {
        lappend crossing "[plain [$net getName]] on $layer over [$band getName]"
      }
    }
  }
}
verdict [expr {$routed > 0}] "the layout holds routed wires ($routed nets)"
set crossing [lsort -unique $crossing]
verdict [expr {![llength $crossing]}] "no top net over a partition on $partition_layers ([llength $crossing] found [lrange $crossing 0 2])"

# Pins of the top and of the partitions on their edges
proc side_of {box outline} {
  lindex [lsort -integer -stride 2 -index 1 [list \
    west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}]]] 0
}

proc wanted_side {name edges} {
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return none
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side [side_of [$bterm getBBox] $die]
  if {$side ne [wanted_side [$bterm getName] $top_edges]} {
    lappend misplaced "[$bterm getName] on $side"
  }
}
verdict [expr {![llength $misplaced]}] "top pins on their edges [lrange $misplaced 0 3]"
set height [expr {[$die yMax] - [$die yMin]}]
set low [tcl::mathfunc::min {*}$tone_ys]
set high [tcl::mathfunc::max {*}$tone_ys]
verdict [expr {$low >= $height / 3 - 1000 && $high <= 2 * $height / 3 + 1000}] \
  [format "tone pins in the middle third of the west edge, %.0f to %.0f um" [microns $low] [microns $high]]
set misplaced {}
foreach band $bands {
  foreach iterm [$band getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set side [side_of [$iterm getBBox] [$band getBBox]]
    if {$side ne [wanted_side [$mterm getName] $partition_edges]} {
      lappend misplaced "[$band getName]/[$mterm getName] on $side"
    }
  }
}
verdict [expr {![llength $misplaced]}] "partition pins on their edges [lrange $misplaced 0 3]"

# Stations, repeaters and layers of each bus at each partition
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk from a partition pin to the far register or port through repeaters, collecting both
proc walk {iterm} {
  set nets {}
  set repeaters {}
  set frontier [list [$iterm getNet]]
  set inward [expr {[$iterm getIoType] ne "OUTPUT"}]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || $net in $nets} continue
    lappend nets $net
    if {$inward} {
      set driver [driver_of $net]
      if {$driver ne "" && [is_repeater [$driver getInst]]} {
        lappend repeaters [$driver getInst]
        lappend frontier [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![is_repeater $inst]} continue
        lappend repeaters $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  list $nets $repeaters
}

puts [format "%-10s %5s %5s %9s %10s %12s  %s" bus pins nets repeaters "wire (mm)" "longest (mm)" layers]
foreach {bus patterns} $buses {
  set pins 0
  set all_nets {}
  set all_repeaters {}
  foreach band $bands {
    foreach iterm [$band getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[wanted_side $name [list $bus $patterns]] eq "none" || [$iterm getNet] eq "NULL"} continue
      incr pins
      lassign [walk $iterm] nets repeaters
      lappend all_nets {*}$nets
      lappend all_repeaters {*}$repeaters
    }
  }
  set length 0
  set longest 0
  set layers {}
  set all_nets [lsort -unique $all_nets]
  foreach net $all_nets {
    set name [$net getName]
    if {![info exists routed_length($name)]} continue
    incr length $routed_length($name)
    set longest [expr {max($longest, $routed_length($name))}]
    lappend layers {*}$routed_layers($name)
  }
  puts [format "%-10s %5d %5d %9d %10.2f %12.2f  %s" $bus $pins [llength $all_nets] [llength [lsort -unique $all_repeaters]] \
    [expr {[microns $length] / 1000.0}] [expr {[microns $longest] / 1000.0}] [lsort -unique $layers]]
}

if {$failures} {
  puts "check_bus_plan: $failures FAILED"
  exit 1
}
puts "check_bus_plan: all passed"
exit 0
