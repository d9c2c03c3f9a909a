# Checks that stop the flow

# Fail on any gap that check_setup finds: unconstrained endpoints, missing delays, unclocked registers, loops
proc check_constraints {} {
  tee -variable messages {check_setup -verbose}
  if {[regexp -nocase {warning} $messages]} {
    error "constraints are incomplete:\n$messages"
  }
  puts "checks: constraints complete"
}

# Fail on a macro outside the core, off the manufacturing grid, or inside another's halo
proc check_macros {halo} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : ""}}] {}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach corner [list [$box xMin] [$box yMin]] {
      if {$corner % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set far [$other getBBox]
      if {[$box xMin] < [$far xMax] + $margin && [$far xMin] < [$box xMax] + $margin &&
          [$box yMin] < [$far yMax] + $margin && [$far yMin] < [$box yMax] + $margin} {
        error "macro $name overlaps [$other getName] or its halo"
      }
    }
  }
  puts "checks: [llength $macros] macros legal"
}

# Fail on a supply pin left open or a grid that falls apart; cells count only once they are legal
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "checks: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are open"
  }
  set stage [expr {$legal ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$stage
  check_power_grid -net VSS {*}$stage
  puts "checks: supplies connected"
}

# Count the rule violations and antenna violations of a routed layout; stop on any where the layout must be clean
proc check_routing {stage {clean 0}} {
  global build_dir
  set report $build_dir/reports/${stage}_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "$stage: the rule check wrote no report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set antennas [check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt]
  puts "$stage: $markers markers left"
  puts "$stage: $antennas antenna violations"
  if {$clean && $markers + $antennas > 0} {
    error "$stage: the routed layout is not clean"
  }
}

# Fail on a cell with an output that drives nothing
# A cell whose loads all drive nothing themselves serves nothing either, so the search repeats until it settles.
# An antenna diode is no load, and a block may leave an output open, since one view serves every copy.
# Spare gates and their tie cells are dont_touch and wait unloaded for a later change. A dont_touch cell still counts as
# a load, since a spare clock gate may take test_mode from a buffer that repair put in.
proc check_loads {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "checks: no layout is loaded"
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isDoNotTouch]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs]} {
      dict set cells $inst $outputs
    }
  }

  # Drop cells that feed only dropped cells, until none is left to drop
  set dropped {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst outputs} $cells {
      if {[dict exists $dropped $inst]} continue
      if {![llength [lmap iterm $outputs {expr {[output_loaded $iterm $cells $dropped] ? $iterm : [continue]}}]]} {
        dict set dropped $inst 1
        set changed 1
      }
    }
  }

  set open {}
  dict for {inst outputs} $cells {
    foreach iterm $outputs {
      if {![output_loaded $iterm $cells $dropped]} {
        puts "checks: no load on [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        lappend open [$inst getName]
      }
    }
  }
  set open [lsort -unique $open]
  puts "checks: [llength $open] cells without a load"
  if {[llength $open]} {
    error "[llength $open] cells drive no load: [join $open { }]"
  }
}

# Tell whether an output reaches a port, a block, or a cell that is still counted
proc output_loaded {iterm cells dropped} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    set inst [$other getInst]
    if {[$inst isBlock] || [$inst isDoNotTouch] || ([dict exists $cells $inst] && ![dict exists $dropped $inst])} {
      return 1
    }
  }
  return 0
}
