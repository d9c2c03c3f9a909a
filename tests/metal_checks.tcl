# Metal-only change checks against planted faults

source flow/common/kit.tcl
source flow/common/change.tcl
source flow/$level/setup.tcl

read_kit slow
read_db $::env(METAL_START)
set block [ord::get_db_block]

set failures 0
proc expect_refusal {name script} {
  puts "test: $name"
  if {[catch {uplevel #0 $script} message]} {
    puts "test: refused as expected: [lindex [split $message \n] 0]"
  } else {
    puts "test: FAILED, the check passed"
    incr ::failures
  }
}

# Fail on any cell that differs from the record, as the stage does
proc check_cells {start} {
  set changes [cell_changes $start]
  dict for {kind names} $changes {
    if {[llength $names]} {
      error "cells $kind: $names"
    }
  }
}

proc check_wires {start} {
  set rerouted [rerouted_nets $start]
  if {[llength $rerouted]} {
    error "nets routed again: $rerouted"
  }
}

# Check that the release layout passes first
set cells [cell_places]
set wires [net_wires]
check_cells $cells
check_wires $wires
set ruled [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set plain [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net [list [lindex $ruled 0] [lindex $plain 0]] {
  puts "test: [$net getName] keeps [check_wire_rule $net]"
}
puts "test: the release layout passes"

set fill [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? $inst : [continue]}}] 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$fill getLocation] x y
expect_refusal "a fill cell moved by one site" {
  $fill setLocation [expr {$x + $site}] $y
  check_cells $cells
}
$fill setLocation $x $y

set buffer [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_buf_2" ? $inst : [continue]}}] 0]
expect_refusal "a buffer resized" {
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  check_cells $cells
}
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_2]

expect_refusal "a diode added" {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] test_diode]
  check_cells $cells
}
odb::dbInst_destroy $diode

expect_refusal "a fill cell removed" {
  set name [$fill getName]
  odb::dbInst_destroy $fill
  check_cells $cells
}
check_cells [dict remove $cells $name]

set net [$block findNet u_hub.align]
expect_refusal "a held net routed again" {
  odb::dbWire_destroy [$net getWire]
  check_wires $wires
}

set leaf [lindex $ruled 0]
set rule [$leaf getNonDefaultRule]
expect_refusal "a clock net whose wire keeps a rule that the net lost" {
  $leaf setNonDefaultRule NULL
  check_wire_rule $leaf
}
$leaf setNonDefaultRule $rule

expect_refusal "a clock net whose wire leaves out the net's rule" {
  [lindex $plain 0] setNonDefaultRule $rule
  check_wire_rule [lindex $plain 0]
}

if {$failures} {
  error "test: $failures planted faults passed"
}
puts "test: every planted fault refused"
