# Port budgets of the partitions

# Repair the paths through the partitions' pins to the top's share of each port budget, on the wires given
# Timed against the clock alone, the top spends the slack that a partition leaves unused: the access hub's read path
# from the far band used 6.23 ns of its 6.0 ns share, and the access write into the far band 6.02 ns once its outputs
# alone were bounded. A bound at a partition's pins cuts every other path there, hold included, so it serves a setup
# repair alone and is taken off after it. The route stage repairs on placement wires and again on the global routes,
# and the ECO stage on the extracted wires, each after its own repair.
proc repair_budgets {wires} {
  set bounded [bound_budgets $wires {out in}]
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  repair_timing -setup -setup_margin 0
  report_setup budgets_$wires
  foreach bound $bounded {
    unset_path_exceptions {*}$bound
  }
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
}

# Bound the paths from the partitions' outputs to the top's share of each port budget, and give the bounded pins
# With inputs, the paths from the top's registers to the partitions' inputs are bounded too, at half the margin, since
# the budget counts from the mean clock arrival and the launching register's own clock may come after it.
proc bound_budgets {wires {directions out}} {
  global build_dir budget_document budget_margin
  set table $build_dir/reports/port_budgets.tsv
  exec python3 scripts/port_budgets.py $budget_document $table
  set bounded {}
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] group direction budget ports
    if {$direction ni $directions} continue
    set pins {}
    foreach port $ports {
      lappend pins {*}[get_pins -quiet "u_band*/$port u_band*/$port\[*\]"]
    }
    if {![llength $pins]} {
      error "route: no partition pin of the $group group"
    }
    if {$direction eq "out"} {
      set bound [expr {$budget - $budget_margin}]
      set_max_delay $bound -ignore_clock_latency -from $pins -to [all_registers -data_pins]
      lappend bounded [list -from $pins -to [all_registers -data_pins]]
    } else {
      set bound [expr {$budget - $budget_margin / 2.0}]
      set_max_delay $bound -ignore_clock_latency -from [all_registers -clock_pins] -to $pins
      lappend bounded [list -from [all_registers -clock_pins] -to $pins]
    }
    puts "route: $group bounded at $bound ns at [llength $pins] partition pins on $wires wires"
  }
  close $channel
  return $bounded
}
