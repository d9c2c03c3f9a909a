# Signal pins of a released level, from its pin table

# Place every signal pin where the table puts it, and fail on a port that the table leaves out
proc place_release_pins {table} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  set file [open $table]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] ne "pin" || [lindex $line 3] ne "SIGNAL"} continue
    lassign $line - name - - layer x1 y1 x2 y2 - x y orientation
    if {$orientation ne "N"} {
      error "pins: $name faces $orientation in $table"
    }
    set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
    set size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    dict set placed $name 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
      error "pins: [$bterm getName] is not in $table"
    }
  }
  puts "floorplan: [dict size $placed] signal pins placed from $table"
}
