# Constraints of a finished level in one mode and corner, with port delays as numbers

source flow/common/kit.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)/$level
set block_views [concat {*}[lmap {name folder} $block_views {list $name $::env(HANDOFF_DIR)/$name}]]

read_kit $corner
read_db $build_dir/final.odb
read_spef $views/${design}_$corner.spef

# Read the mode as the sign-off does, after the tree, then the wires again for the ports' loads
set clock_tree_built 1
tee -variable messages [list read_sdc flow/$level/constraints/$mode.sdc]
if {[regexp -line {^.*(WARNING|ERROR)(?!.*tied pins).*$} $messages line]} {
  error "constraints: $line"
}
read_spef $views/${design}_$corner.spef
report_wns -digits 3
report_wns -min -digits 3

set written $build_dir/handoff_${mode}_$corner.sdc
write_sdc -digits 4 $written
set channel [open $written]
set text [read -nonewline $channel]
close $channel

# Join the continued lines of each command
set lines [split [regsub -all {\\\n\s*} $text " "] \n]

# Interpolate a block's latest insertion delay from its timing model, at the slew on its clock pin
proc block_insertion {pin} {
  global block_views corner
  set cell [get_property [$pin instance] ref_name]
  set liberty [dict get $block_views $cell]/${cell}_$corner.lib
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set name [get_property [$pin port] name]
  set at [string first "pin(\"$name\")" $text]
  if {$at < 0 || ![regexp -start $at {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text \
          -> template values]} {
    error "sdc: no insertion delay of $name in $liberty"
  }
  if {![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> steps]} {
    error "sdc: no template $template in $liberty"
  }
  set steps [split $steps ,]
  set values [split $values ,]
  set slew [get_property $pin slew_max]
  set last [expr {[llength $steps] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $steps [expr {$index + 1}]]} {incr index} {}
  set low [lindex $steps $index]
  set share [expr {($slew - $low) / ([lindex $steps [expr {$index + 1}]] - $low)}]
  expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}
}

# Turn a maximum delay from input ports that ignores clock latency into a bound for each clock that the
# ports reach, less the latest early clock arrival at its registers, a block's insertion delay included.
# A timing model holds its checks against the clock pin and can't carry the old form. The new bounds are
# never looser, and tighter by the clock uncertainty and the spread of arrival among the registers.
proc port_bound {line} {
  global block_views
  if {![regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{([^\}]+)\}\] (-?[0-9.]+)$} $line \
          -> ports bound]} {
    error "sdc: can't turn '$line' into a bound against the clock pins"
  }
  set ends [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
  set latest {}
  set reached {}
  set unclocked {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} {
      if {[get_full_name [$pin instance]] in $registers} {
        error "sdc: $ports reach [get_full_name $pin] of a register with no clock"
      }
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_name $clock]
    set clock_pin [get_property $end endpoint_clock_pin]
    with_output_to_variable report [list report_arrival -digits 6 $clock_pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):" $report -> early]} {
      error "sdc: no arrival of $name at the register of [get_full_name $pin]"
    }
    if {[dict exists $block_views [get_property [$clock_pin instance] ref_name]]} {
      set early [expr {$early + [block_insertion $clock_pin]}]
    }
    if {![dict exists $latest $name] || $early > [dict get $latest $name]} {
      dict set latest $name $early
    }
    dict incr reached $name
  }
  if {![dict size $latest]} {
    error "sdc: $ports reach no register"
  }
  set lines {}
  dict for {name early} $latest {
    lappend lines [format "# Converted from: %s, against the latest early arrival of %s, %.4f ns, at the %d registers that it reaches" \
      $line $name $early [dict get $reached $name]]
    lappend lines [format "set_max_delay -from \[get_ports {%s}\] -to \[get_clocks {%s}\] %.4f" $ports $name [expr {$bound - $early}]]
    puts [format "sdc: bound of %s to %s: %.4f ns less %.4f ns of clock arrival" $ports $name $bound $early]
  }
  if {[llength $unclocked]} {
    puts "sdc: bound of $ports leaves [llength $unclocked] path ends of no clock and no register, as [lindex $unclocked 0]"
  }
  return $lines
}

# Replace each reference pin by its clock arrival at this corner: an input delay counts from the
# pin's late arrival for setup and its early one for hold, and an output delay the other way round.
# The timer credits an output against its reference pin with the clock path they share, which a
# number can't carry, so the written output delays are that much tighter.
set converted 0
set bounds 0
set result {}
foreach line $lines {
  if {[regexp {^set_(max|min)_delay .*-ignore_clock_latency} $line] && [string match "*get_ports*" $line]} {
    lappend result {*}[port_bound $line]
    incr bounds
    continue
  }
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> command direction delay options pin ports]} {
    lappend result $line
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "sdc: no clock in '$line'"
  }
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "sdc: no arrival of $clock at $pin"
  }

  # Split a delay written for both sides
  if {[regexp {(?:^| )(-min|-max)(?: |$)} $options -> side]} {
    set sides [list $side]
  } else {
    set sides {-max -min}
  }
  foreach side $sides {
    if {$direction eq "input"} {
      set number [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
      set number [expr {$delay - ($side eq "-max" ? $early : $late)}]
    }
    set side_options $options
    if {[llength $sides] > 1} {
      append side_options " $side"
    }
    lappend result [format "%s %.4f %s %s" $command $number $side_options $ports]
  }
  incr converted
}

set channel [open $written w]
puts $channel [join $result \n]
close $channel
puts "sdc: $mode at $corner written, $converted port delays and $bounds port bounds turned into numbers"
