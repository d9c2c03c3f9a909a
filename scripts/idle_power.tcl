# Standard-cell power of the final netlists in one window of the workload

source flow/common/kit.tcl
set window $::env(WINDOW)
set top_dir $::env(TOP_DIR)
set band_dir $::env(BAND_DIR)
set activity $::env(ACTIVITY)
set top_level $::env(TOP_LEVEL)
set corner typ
set partitions {u_band0 u_band1 u_band2 u_band3}

proc give_up {message} {
  puts "power $::window: FAIL, $message"
  exit 1
}

proc spef_of {folder} {
  set found [glob -nocomplain $folder/parasitics/${::corner}*.spef]
  if {[llength $found] != 1} {
    give_up "expected one $::corner parasitics file in $folder/parasitics, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach file [list $top_dir/layout/final.v $band_dir/layout/final.v $activity] {
  if {![file exists $file]} {
    give_up "no file $file"
  }
}

# Read both levels at the typical corner, with the memories that the partition holds and the parasitics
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
foreach band $partitions {
  read_spef -path $band [spef_of $band_dir]
}
read_spef [spef_of $top_dir]
set clock_tree_built 1
read_sdc flow/$top_level/constraints/func.sdc
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
puts "power $window: [dict get $corner_suffix $corner] corner, parasitics from $top_dir and $band_dir"

# Take the activity of the window, and refuse one that leaves more than a few pins to the default
read_saif -scope workload_probe/tb/dut $activity
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  give_up "the activity annotation report can't be read"
}
puts "power $window: activity of $annotated pins read, $unannotated pins without"
if {$unannotated > 0.01 * ($annotated + $unannotated)} {
  give_up "$unannotated of [expr {$annotated + $unannotated}] pins have no activity"
}

# Report the power by group and take the macros out
with_output_to_variable report {report_power -digits 4}
puts $report
set groups {}
foreach line [split $report \n] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    give_up "no $group row in the power report"
  }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "power result: %s cells %.6e macros %.6e sequential %.6e combinational %.6e clock %.6e" $window $cells \
  [dict get $groups Macro] [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock]]
