# Spare cell islands

# Cells that count as placed logic: standard cells, not fill, diodes, partitions or memories
proc logic_cell {inst} {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    return 0
  }
  expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Island sites from a cover of the placed logic, of the whole core kept out of the box that holds the partitions and
# their channels (whole_area 1), or of every row (whole_area rows)
proc spare_sites {build_dir radius bin whole_area} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stack {}
  foreach name [expr {[info exists ::partitions] ? $::partitions : {}}] {
    set box [[$block findInst $name] getBBox]
    if {![llength $stack]} {
      set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $stack x1 y1 x2 y2
    set stack [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }

  # Stretch the box over the core's height where the level sets spare_stack_column, since no row lies above or below
  # the stack there and legalization would push those islands to the strips' corners
  if {[llength $stack] && [info exists ::spare_stack_column] && $::spare_stack_column} {
    set core [$block getCoreArea]
    lset stack 1 [$core yMin]
    lset stack 3 [$core yMax]
  }
  set cells [open $build_dir/spare_cells.txt w]
  set count 0
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[llength $stack] && [inside $stack $x $y]} continue
    puts $cells [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
  close $cells
  puts "spares: $count logic cells placed outside the partitions"

  # Write the rows or the core as the area to cover, or none where the cover takes the placed logic alone
  set area [open $build_dir/spare_area.txt w]
  if {$whole_area eq "rows"} {
    # Merge the abutting rows of each span into boxes, since one row is lower than a bin
    set spans {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    dict for {span heights} $spans {
      lassign $span x1 x2
      set boxes {}
      foreach height [lsort -integer -index 0 $heights] {
        lassign $height y1 y2
        if {[llength $boxes] && [lindex $boxes end 3] == $y1} {
          lset boxes end 3 $y2
        } else {
          lappend boxes [list $x1 $y1 $x2 $y2]
        }
      }
      foreach box $boxes {
        puts $area [lmap value $box {expr {double($value) / $dbu}}]
      }
    }
  } elseif {$whole_area} {
    set core [$block getCoreArea]
    puts $area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
  }
  close $area
  set keepout [lmap value $stack {expr {double($value) / $dbu}}]
  puts [exec python3 flow/common/spare_sites.py $build_dir/spare_cells.txt $build_dir/spare_area.txt \
    $build_dir/spare_sites.txt $radius $bin {*}$keepout]
  set sites {}
  foreach line [split [string trim [read [set file [open $build_dir/spare_sites.txt]]]] \n] {
    lassign $line x y
    lappend sites [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $file
  return $sites
}

# Nearest instance of a list to a point
proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Follow a scan input back through buffers to a flop, a port or a block's pin
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[$inst isBlock]} {
      return block
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return flop
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Make the gate of the spare flops' own branch, beside the clock pin, opened by test_mode alone
# The gate opens only while test_mode is high, so the spare flops and the tree behind it stand still in the functional
# mode and shift with the chains in test. test_mode drives GATE and the tie holds SCE low, because the sign-off's timer
# takes a gate whose GATE is tied low as closed whatever SCE is, and would leave the spare flops unclocked in shift.
proc spare_clock_gate {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock [$block findBTerm clk]
  set test [$block findBTerm test_mode]
  if {$clock eq "NULL" || $test eq "NULL"} {
    error "spares: no clk or test_mode port for the spare clock gate"
  }

  # Place it on the core's edge nearest the clock pin
  set pin [$clock getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]

  set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] u_spare_gate]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] u_spare_gate_tie]
  foreach inst [list $gate $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set low [odb::dbNet_create $block u_spare_gate_tie_net]
  [$tie findITerm L_LO] connect $low
  [$gate findITerm SCE] connect $low
  [$gate findITerm GATE] connect [$test getNet]
  [$gate findITerm CLK] connect [$clock getNet]
  set gated [odb::dbNet_create $block spare_clk]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach object [list $gate $tie $low] {
    $object setDoNotTouch 1
  }
  puts "spares: spare clock gate [$gate getName] on [[$clock getNet] getName], opened by [[$test getNet] getName]"
  return $gated
}

# Put an island of spare cells at each site
# Gate inputs and the flops' D go to tie-low cells and the flops' reset to tie-high cells, at most tie_fanout pins a tie cell.
# Each spare flop is clocked from the nearest gated branch of clk, or from the spare clock gate where the level sets
# spare_clock_gate, and joins the scan chain ahead of the nearest flop of clk, so the tree balances it and the chains
# test it. Gates and ties are dont_touch, so repair and sweep pass them by; the flops
# are left free, since the tree builder stops on a dont_touch sink.
proc spare_islands {sites mix tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the gated branches of clk and the flops of clk on the chains
  set gates {}
  set chain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [clock_root [$inst findITerm CLK]] eq "clk"} {
      lappend gates $inst
    } elseif {[$inst findITerm SCD] ne "NULL" && [clock_root [$inst findITerm CLK]] eq "clk"} {
      lappend chain_flops $inst
    }
  }
  if {![llength $gates] || ![llength $chain_flops]} {
    error "spares: no gated branch of clk or no flop of clk on a chain"
  }
  puts "spares: [llength $gates] gated branches of clk, [llength $chain_flops] flops of clk on chains"

  # Give the spare flops a branch of their own where the level sets spare_clock_gate
  set spare_clock ""
  if {[info exists ::spare_clock_gate] && $::spare_clock_gate} {
    set spare_clock [spare_clock_gate]

    # Keep the spare flops off the chains' heads, since behind the closed spare gate a head leaves its scan input
    # without a check in func, while a block's timing model, one for both modes, still times it
    set heads [lmap inst $chain_flops {expr {[scan_source [$inst findITerm SCD]] eq "flop" ? [continue] : $inst}}]
    set chain_flops [lmap inst $chain_flops {expr {$inst in $heads ? [continue] : $inst}}]
    puts "spares: [llength $heads] chain heads kept ahead of the spare flops"
  }

  # Let an island whose site lies in a fence join the fence's group where the level sets spare_join_fences, since
  # legalization would otherwise push it out, up to a fence's height away
  set fences {}
  if {[info exists ::spare_join_fences] && $::spare_join_fences} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]
      }
    }
  }

  set island 0
  set counts {}
  foreach site $sites {
    lassign $site x y
    set prefix [format "spare_%02d" $island]
    set members {}
    set low_pins {}
    set high_pins {}
    set flops {}
    set kept {}

    # Make the island's gates and flops
    foreach entry $mix {
      lassign $entry kind master_name number
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master $prefix\_$kind$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend members $inst
        dict incr counts $kind
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal]} continue
          if {$kind eq "flop"} {
            switch $pin {
              D {lappend low_pins $iterm}
              RESET_B {lappend high_pins $iterm}
            }
          } else {
            lappend low_pins $iterm
          }
        }
        if {$kind eq "flop"} {
          lappend flops $inst
        } else {
          lappend kept $inst
        }
      }
    }

    # Tie the inputs
    foreach {kind master_name pins} [list tielo sg13g2_tielo $low_pins tiehi sg13g2_tiehi $high_pins] {
      set output [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
      for {set first 0; set index 0} {$first < [llength $pins]} {incr first $tie_fanout; incr index} {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] $prefix\_$kind$index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend members $tie
        dict incr counts $kind
        set net [odb::dbNet_create $block $prefix\_$kind${index}_net]
        lappend kept $tie $net
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $iterm connect $net
        }
      }
    }

    # Clock the flops from the nearest gated branch or the spare gate, and put them on the chain ahead of the nearest
    # flop of clk
    set gate [nearest $gates $x $y]
    set next [nearest $chain_flops $x $y]
    set scan_in [$next findITerm SCD]
    set net [$scan_in getNet]
    $scan_in disconnect
    foreach flop $flops {
      if {$spare_clock ne ""} {
        [$flop findITerm CLK] connect $spare_clock
      } else {
        [$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
      }
      [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
      [$flop findITerm SCD] connect $net
      set net [odb::dbNet_create $block "[$flop getName]_q"]
      [$flop findITerm Q] connect $net
    }
    $scan_in connect $net

    # Keep the gates, ties and tie nets as they are
    foreach object $kept {
      $object setDoNotTouch 1
    }
    foreach {box group} $fences {
      if {[inside $box $x $y]} {
        foreach inst $members {
          $group addInst $inst
        }
        break
      }
    }
    incr island
  }
  global_connect
  puts "spares: $island islands, [join [lmap {kind count} $counts {list $kind $count}] {, }]"
}
