# Power recovery on the routed layout

# Downsize cells where paths have slack, down to the recovery margin, and mend hold behind it
# The margin keeps room for a later change. Where the level keeps port shares of its partitions, their bounds stand
# while cells are downsized, since the sign-off times those paths against the clock alone, and cells on nets that cross
# a partition's edge keep their size, since a smaller driver or diode changes the antenna margin at the partition's pin.
proc recover_power {} {
  global recovery_margin routed_hold_margin block_views
  set block [ord::get_db_block]
  set partition [lindex $block_views 0]

  # Hold the cells on nets that cross a partition's edge
  set kept {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$cell isBlock] || [$cell isDoNotTouch]} continue
        dict set kept [$cell getName] $cell
      }
    }
  }
  dict for {name cell} $kept {
    $cell setDoNotTouch 1
  }

  # Bound the partitions' port shares where the level keeps them
  set bounded {}
  if {[llength [info procs bound_budgets]]} {
    set bounded [bound_budgets extracted {out in}]
  }

  set before [sta::worst_slack -max]
  repair_timing -recover_power 100 -setup_margin $recovery_margin
  foreach bound $bounded {
    unset_path_exceptions {*}$bound
  }
  dict for {name cell} $kept {
    $cell setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $routed_hold_margin
  puts [format "recovery: worst setup slack %.3f ns before, %.3f ns after, %d cells on partition edges kept" $before \
    [sta::worst_slack -max] [dict size $kept]]
}
