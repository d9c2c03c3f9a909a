# Timing reports shared by the own checks

# First warning or error among a command's messages that the tools include doesn't list as known, or ""; each known
# warning is printed as accepted
proc unknown_warning {label messages} {
  set known ""
  if {[info exists ::env(PARASITICS_KNOWN_WARNINGS)]} {
    set known $::env(PARASITICS_KNOWN_WARNINGS)
  }
  foreach line [split $messages "\n"] {
    if {![regexp {WARNING|ERROR} $line]} continue
    if {$known ne "" && [string match *WARNING* $line] && [regexp -- $known $line]} {
      puts "$label: known warning accepted: $line"
      continue
    }
    return $line
  }
  return ""
}

# Driver pins of loaded nets that have no parasitics; a driver without them and without a load is only noted
proc unannotated_loads {label} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "the parasitic annotation report can't be read"
  }
  set loaded {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    } else {
      puts "$label: note: $name drives no load and has no parasitics"
    }
  }
  return $loaded
}

# Worst slack of the paths from an input or to an output, or "none"
proc port_slack {port path_delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable report [list report_checks $side $port -path_delay $path_delay -format end -digits 4]
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
    return $slack
  }
  if {[string match "*No paths found*" $report]} {
    return none
  }
  error "can't read the report of [get_full_name $port]:\n$report"
}

# Write a table of every port but the clocks' own, with its setup and hold slack
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table [open $file w]
  puts $table "port\tsetup_ns\thold_ns"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $table "$name\t[port_slack $port max]\t[port_slack $port min]"
  }
  close $table
}

# Memories that a netlist instantiates, whose Liberty a flat run reads
proc memory_masters {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^\s*RM_IHPSG13_\w+(?=\s)} $text]
  set masters [lsort -unique [lmap master $found {string trim $master}]]
  if {![llength $masters]} {
    error "no memory found in $netlist"
  }
  return $masters
}
