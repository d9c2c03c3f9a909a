# Flat timing of the top and its partitions

source flow/common/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set band_dir $::env(BAND_DIR)
set out_dir $::env(OUT_DIR)
set top_level $::env(TOP_LEVEL)
set partitions {u_band0 u_band1 u_band2 u_band3}
file mkdir $out_dir

proc give_up {message} {
  puts "flat $::mode $::corner: FAIL, $message"
  exit 1
}

proc spef_of {folder} {
  set found [glob -nocomplain $folder/parasitics/${::corner}*.spef]
  if {[llength $found] != 1} {
    give_up "expected one $::corner parasitics file in $folder/parasitics, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach file [list $top_dir/layout/final.v $band_dir/layout/final.v] {
  if {![file exists $file]} {
    give_up "no netlist $file"
  }
}
set top_spef [spef_of $top_dir]
set band_spef [spef_of $band_dir]

# Read the cells and the memories that the partition holds at the corner, and link both levels
source scripts/timing_common.tcl
if {[catch {memory_masters $band_dir/layout/final.v} sram_masters]} {
  give_up $sram_masters
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corner_suffix $corner].lib
}
read_verilog $band_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design $top_level
puts "flat $mode $corner: [llength [get_cells -hierarchical *]] instances linked"

# Read the parasitics, then again behind the constraints so that the ports' loads are annotated
proc read_parasitics {} {
  foreach band $::partitions {
    read_spef -path $band $::band_spef
  }
  read_spef $::top_spef
}
read_parasitics
set clock_tree_built 1

# Read the mode's constraints, or those written for the mode and corner in SDC_DIR
set sdc flow/$top_level/constraints/$mode.sdc
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set sdc $::env(SDC_DIR)/${top_level}_${mode}_$corner.sdc
}
if {![file exists $sdc]} {
  give_up "no constraints $sdc"
}
tee -variable messages [list read_sdc $sdc]
set line [unknown_warning "flat $mode $corner" $messages]
if {$line ne ""} {
  give_up "constraints: $line"
}

# Set the partition's own exceptions on each of its instances, which the top's constraints can't name
if {![file exists $::env(PARTITION_SDC)]} {
  give_up "no partition exceptions $::env(PARTITION_SDC)"
}
tee -variable messages [list read_sdc $::env(PARTITION_SDC)]
set line [unknown_warning "flat $mode $corner" $messages]
if {$line ne ""} {
  give_up "partition exceptions: $line"
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
  puts "flat $mode $corner: extra constraints $::env(EXTRA_SDC) read"
}
set_propagated_clock [all_clocks]
read_parasitics

# Count the nets left without parasitics
puts "flat $mode $corner: parasitics from $top_spef and $band_spef"
if {[catch {unannotated_loads "flat $mode $corner"} loaded]} {
  give_up $loaded
}
if {[llength $loaded]} {
  give_up "[llength $loaded] loaded nets have no parasitics, as [lindex $loaded 0]"
}

# Report the slack of each side
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -digits 3 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out_dir/electrical.rpt
puts [format "flat result: %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Name the ends of the worst path on each side that misses
foreach {side wns} [list max $setup_wns min $hold_wns] {
  if {$wns >= 0} continue
  set path {}
  foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  puts [format "flat worst: %s %.3f from %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] $wns \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write each port's worst slack where asked
if {[info exists ::env(PORT_SLACKS)] && $::env(PORT_SLACKS)} {
  write_port_slacks $out_dir/port_slacks.tsv
  puts "flat $mode $corner: port slacks written to $out_dir/port_slacks.tsv"
}

# Hold of the scan paths into and out of each spare flop in use, whose clock may have moved to another leaf
# Flops named in CHAIN_FLOPS are timed as well as those found.
proc chain_hold {flop side pins} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$side $pins] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    give_up "no hold path [lindex $side end] [get_full_name $pins] on the chain of $flop"
  }
  return $worst
}

if {$mode eq "shift"} {
  set chain_flops {}
  if {[info exists ::env(CHAIN_FLOPS)]} {
    set chain_flops $::env(CHAIN_FLOPS)
  }
  foreach pin [get_pins -quiet spare_*_flop*/D] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set masters [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]
    if {[llength $masters] != 1 || ![regexp {^sg13g2_tie(lo|hi)$} [lindex $masters 0]]} {
      lappend chain_flops [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set chain_flops [lsort -unique $chain_flops]
  if {![llength $chain_flops]} {
    puts "flat $mode $corner: no spare flop in use, and none named in CHAIN_FLOPS"
  }
  foreach flop $chain_flops {
    if {![llength [get_pins -quiet $flop/SCD]] || ![llength [get_pins -quiet $flop/Q]]} {
      give_up "no scan flop $flop"
    }

    # Time the previous flop into its scan input
    lassign [chain_hold $flop -to [get_pins $flop/SCD]] slack from
    puts [format "flat chain: %s %s %s in from %s hold %.3f" $mode $corner $flop $from $slack]

    # Time it into the next scan input or scan output of its chain
    set next {}
    foreach end [get_fanout -from [get_pins $flop/Q] -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[string match */SCD $name] || [string match {scan_out\[*\]} $name]} {
        lappend next $end
      }
    }
    if {[llength $next] != 1} {
      give_up "$flop/Q reaches [llength $next] scan inputs or outputs, not one"
    }
    lassign [chain_hold $flop "-through [get_pins $flop/Q] -to" $next] slack from to
    puts [format "flat chain: %s %s %s out to %s hold %.3f" $mode $corner $flop $to $slack]
  }
}

# Compare the partition ports with their budgets, in the mode and corner that the budgets are derived at
if {$mode ne "func" || $corner ne "slow"} {
  exit 0
}

set period 10.0
set uncertainty 0.3

# Read the port groups and their budgets from the table that the budget document gives
set budget_groups {}
if {[catch {
  set channel [open $::env(BUDGET_TABLE)]
  foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
    lassign [split $line \t] group direction budget ports
    lappend budget_groups $group $direction $budget $ports
  }
  close $channel
} message] || ![llength $budget_groups]} {
  give_up "no port budgets in $::env(BUDGET_TABLE) $message"
}

# Pins of a port group on one partition, each port a bit or a bus
proc group_pins {band ports} {
  set pins {}
  foreach port $ports {
    set found [get_pins -quiet [list $band/$port $band/$port\[*\]]]
    if {![llength $found]} {
      give_up "$band has no pin $port of the budget table"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Mean clock arrival at the registers of one partition, midway between early and late
proc mean_arrival {band} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $band/* [get_full_name $pin]]} continue
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    give_up "no clock arrival found at the registers of $band"
  }
  expr {$sum / $count}
}

# Arrival at the boundary and slack of the worst path through the pins
proc boundary_times {band pins path_delay direction} {
  with_output_to_variable report [list report_checks -through $pins -path_delay $path_delay -digits 4]
  set inside_at ""
  set previous ""
  set slack ""
  set data_path 1
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack } $line -> slack]} break
    if {[string match "*data arrival time*" $line]} {
      set data_path 0
    }
    if {!$data_path || ![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} continue
    set inside [string match $band/* $pin]
    if {$direction eq "in" && $inside && $inside_at eq ""} {
      set inside_at $time
    }
    if {$direction eq "out" && !$inside && $previous ne "" && $inside_at eq ""} {
      set inside_at $previous
    }
    set previous [expr {$inside ? $time : ""}]
  }
  if {$slack eq "" || $inside_at eq ""} {
    give_up "no path through $band [get_full_name [lindex $pins 0]] crosses its boundary"
  }
  list $inside_at $slack
}

set table [open $out_dir/budgets.tsv w]
puts $table "band\tgroup\tdirection\tbudget_ns\tboundary_ns\tarrival_ns\trequired_ns\tsetup_slack_ns\thold_slack_ns"
foreach band $partitions {
  set mean [mean_arrival $band]
  puts [format "flat budget: %s mean clock arrival %.3f ns" $band $mean]
  foreach {group direction budget ports} $budget_groups {
    set pins [group_pins $band $ports]
    set boundary [expr {$direction eq "in" ? $budget : $period - $budget - $uncertainty}]
    set late [boundary_times $band $pins max $direction]
    set early [boundary_times $band $pins min $direction]
    lassign $late arrival setup_slack
    set arrival [expr {$arrival - $mean}]
    set required [expr {$arrival + $setup_slack}]
    set hold_slack [lindex $early 1]
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f" $band $group $direction $budget $boundary \
      $arrival $required $setup_slack $hold_slack]
    puts [format "flat budget: %s %-10s %-3s budget %.1f boundary %.1f arrival %6.3f required %6.3f setup %6.3f hold %6.3f" \
      $band $group $direction $budget $boundary $arrival $required $setup_slack $hold_slack]
  }
}
close $table
file delete $out_dir/boundary.json
