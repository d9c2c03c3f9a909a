# Power of one stage from the workload's activity

source flow/common/kit.tcl
source flow/$level/setup.tcl
set step $::env(STEP)
set out_dir $::env(OUT_DIR)
set corner typ

proc give_up {message} {
  puts "stage power: FAIL, $message"
  exit 1
}

# Write the stage's netlist and its parasitics, extracted where the database holds wires and estimated elsewhere
if {$step eq "views"} {
  set database $::env(DATABASE)
  if {![file exists $database]} {
    give_up "no database $database"
  }
  file mkdir $out_dir
  read_kit $corner
  read_db $database
  puts "stage power: $level read from $database"
  write_verilog $out_dir/netlist.v
  puts "stage power: netlist written to $out_dir/netlist.v"

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/parasitics.spef
    set source "extracted from the routed wires with the kit's rules"
  } else {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement -spef_file $out_dir/parasitics.spef
    set source "estimated from the placement"
  }
  set channel [open $out_dir/parasitics.txt w]
  puts $channel $source
  close $channel
  puts "stage power: parasitics $source"
  exit 0
}

# Read the cells at the typical corner, the netlists and their parasitics
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
set window $::env(WINDOW)
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
foreach file [concat $netlist $spef $activity $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}

source scripts/timing_common.tcl
set masters {}
foreach file [concat $partition_netlist $netlist] {
  if {![catch {memory_masters $file} found]} {
    set masters [concat $masters $found]
  }
}
if {![llength $masters]} {
  give_up "no memory found in [concat $partition_netlist $netlist]"
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [lsort -unique $masters] {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach master [lsort -unique $masters] {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corner_suffix $corner].lib
}
foreach file [concat $partition_netlist $netlist] {
  read_verilog $file
}
# Keep the partitions as instances of their own, which OpenROAD only does when asked
if {$partition_netlist ne "" && [catch {link_design -hier $level}]} {
  link_design $level
} elseif {$partition_netlist eq ""} {
  link_design $level
}

# Carry the partition's parasitics onto each of its instances
set partitions {}
if {$partition_netlist ne ""} {
  set partitions {u_band0 u_band1 u_band2 u_band3}
  foreach band $partitions {
    if {[get_cells -quiet $band] eq ""} {
      give_up "no partition instance $band in $netlist"
    }
  }
  foreach band $partitions {
    read_spef -path $band $partition_spef
  }
}
read_spef $spef

# Time the clocks as the flow does
set clock_tree_built [expr {$::env(STAGE) ne "place"}]
set ::test_pins_free 1
read_sdc flow/$level/constraints/func.sdc

# Keep the clocks ideal before the tree, as the flow's place stage times them, since one unbuffered net to every
# flop would give each clock pin a slow slew and several times its internal power
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# Take the window's activity, and refuse one that leaves more than 5% of the pins to the default
read_saif -scope $scope $activity
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts $annotation
  give_up "the activity annotation report can't be read"
}
set pins [expr {$annotated + $unannotated}]
puts [format "stage power: %s window, activity of %d of %d pins (%.2f %%)" $window $annotated $pins \
  [expr {100.0 * $annotated / max($pins, 1)}]]
if {$annotated < 0.95 * $pins} {
  give_up "$unannotated of $pins pins have no activity in $activity"
}

# Report the groups, then every cell's power for the table
with_output_to_variable report {report_power -digits 4}
puts $report
set table [open $out_dir/$window.tsv w]
puts $table "# pins $annotated $pins"
foreach line [split $report \n] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
      internal switching leakage total]} {
    puts $table "# group $group $total"
  }
}
set scene [expr {[info commands sta::cmd_scene] ne "" ? [sta::cmd_scene] : [sta::cmd_corner]}]
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance $scene]
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}$power] \t]
}
close $table
puts "stage power: $window window written to $out_dir/$window.tsv"
