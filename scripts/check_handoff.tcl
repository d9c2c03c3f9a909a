# Read-back of the hand-off views

source scripts/timing_common.tcl
set step $::env(STEP)
set views $::env(HANDOFF_DIR)
set work $::env(OUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set band $::env(BAND_LEVEL)
set top $::env(TOP_LEVEL)
set sram_masters [memory_masters $views/$band/$band.v]
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set failures 0

proc fail {message} {
  global step failures
  puts "check $step: FAIL, $message"
  incr failures
}

proc finish {} {
  global step failures
  if {$failures} {
    puts "check $step: $failures failed"
    exit 1
  }
  puts "check $step: passed"
  exit 0
}

# Ports of a module in a netlist, as a dict of bit name and direction
proc netlist_ports {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "module $module (" $text]
  if {$start < 0} {
    error "no module $module in $file"
  }
  set header [string range $text $start [string first "\n\n" $text $start]]
  set ports {}
  foreach {all direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);$} $header] {
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

# Compare two port lists by name and direction
proc compare_ports {what expected found} {
  set missing {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing]} {
    fail "$what lacks [llength $missing] ports of the netlist, as [lindex $missing 0]"
  }
  if {[llength $extra]} {
    fail "$what has [llength $extra] ports that the netlist lacks, as [lindex $extra 0]"
  }
  if {[llength $turned]} {
    fail "$what gives [llength $turned] ports another direction, as [lindex $turned 0]"
  }
}

# Abstracts: each is read and has exactly the netlist's ports, its supply pins on their layer and antenna figures
if {$step eq "abstract"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  foreach {level supply_layer} [list $band TopMetal1 $top TopMetal2] {
    set ports [netlist_ports $views/$level/$level.v $level]
    puts "check abstract: $level has [dict size $ports] ports in its netlist"

    # Read the abstract
    set lef $views/$level/$level.lef
    read_lef $lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fail "$lef holds no macro $level"
      continue
    }
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict lappend supplies [$mterm getName] [[$box getTechLayer] getName]
          }
        }
        continue
      }
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
    }
    compare_ports "abstract $lef" $ports $found
    foreach supply {VDD VSS} {
      set layers [lsort -unique [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : {}}]]
      if {$layers ne $supply_layer} {
        fail "$lef has $supply on '$layers', not on $supply_layer alone"
      }
    }

    # Hold every signal pin to its antenna figure; the AHB slave reads no htrans[0], so that input meets no gate
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set bare {}
    set figures 0
    foreach {all name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)} $text] {
      if {[regexp {USE (POWER|GROUND)} $body] || $name eq "htrans\[0\]"} continue
      incr figures
      set figure [expr {[string match "*DIRECTION INPUT*" $body] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
      if {![string match "*$figure*" $body]} {
        lappend bare $name
      }
    }
    if {[llength $bare]} {
      fail "$lef gives [llength $bare] pins no antenna figure, as [lindex $bare 0]"
    }
    puts "check abstract: $lef read, [dict size $found] signal pins, [expr {$figures - [llength $bare]}] with antenna figures, supplies on $supply_layer"
  }
  finish
}

# Timing models of one corner, each in a session of its own, since a second view of a cell takes the first one's pins
set corner $::env(CORNER)
if {$step eq "liberty"} {
  foreach level [list $band $top] {
    set ports [netlist_ports $views/$level/$level.v $level]
    set lib $views/$level/${level}_$corner.lib
    if {[catch {read_liberty $lib} message]} {
      fail "$lib can't be read: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
      fail "$lib holds no cell $level"
      continue
    }
    set found {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction in {input output}} {
        dict set found [get_name $pin] $direction
      }
    }
    compare_ports "timing model $lib" $ports $found
    puts "check liberty: $lib read, [dict size $found] pins"
  }
  finish
}

# Read the cells and memories of the corner
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corner_suffix $corner].lib
}

# Partition: its netlist links alone, its parasitics cover every loaded net, and each mode's constraints read clean and are met
if {$step eq "partition"} {
  set mode $::env(MODE)
  set spef $views/$band/${band}_$corner.spef
  read_verilog $views/$band/$band.v
  if {![link_design -no_black_boxes $band]} {
    fail "the partition's netlist does not link from the kit's cells and memories alone"
    finish
  }
  read_spef $spef
  tee -variable messages [list read_sdc $views/$band/${band}_${mode}_$corner.sdc]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    fail "constraints: $line"
  }
  read_spef $spef
  set loaded [unannotated_loads "check $step"]
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics in $spef, as [lindex $loaded 0]"
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "check partition: %s at %s, setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    fail "negative slack in $mode at $corner"
  }
  finish
}

# Top's timing model: the ports' slacks in a netlist that holds the model alone
if {$step eq "model"} {
  set mode $::env(MODE)
  read_liberty $views/$top/${top}_$corner.lib
  set ports [netlist_ports $views/$top/$top.v $top]

  # Wrap the model in a module with the same ports
  set buses {}
  foreach name [dict keys $ports] {
    set base [regsub {\[\d+\]$} $name ""]
    dict lappend buses $base [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : ""}]
  }
  set declarations ""
  set connections {}
  dict for {base bits} $buses {
    set direction [dict get $ports [expr {[lindex $bits 0] eq "" ? $base : "$base\[[lindex $bits 0]\]"}]]
    set range [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    append declarations "  $direction $range$base;\n"
    lappend connections ".$base\($base\)"
  }
  set wrapper $work/model_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join [dict keys $buses] {, }]);\n$declarations  $top u_block ([join $connections {, }]);\nendmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design -no_black_boxes ${top}_model]} {
    fail "the top's timing model can't be linked"
    finish
  }

  # Read the written constraints, whose design name is the top's, not the wrapper's
  tee -variable messages [list read_sdc $views/$top/${top}_${mode}_$corner.sdc]
  if {[regexp -line {^.*(WARNING|ERROR)(?!.*current_design).*$} $messages line]} {
    fail "constraints: $line"
  }
  set table $work/model_${mode}_${corner}_port_slacks.tsv
  write_port_slacks $table
  puts "check model: port slacks of $mode at $corner written to $table"
  finish
}

error "check: no step $step"
