# Outline of a released level, from its pin table

# Return the die and core of the table in um, as lists of four corners
proc release_outline {table} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline {}
  set file [open $table]
  foreach line [split [read $file] \n] {
    set key [lindex $line 0]
    if {$key eq "units"} {
      set units [lindex $line 1]
    } elseif {$key in {die core}} {
      dict set outline $key [lrange $line 1 end]
    }
  }
  close $file
  if {![info exists units] || ![dict exists $outline die] || ![dict exists $outline core]} {
    error "floorplan: $table gives no units, die or core"
  }

  # Refuse a table in other units, since its corners would land off the sites
  if {$units != $dbu} {
    error "floorplan: $table is in $units units a micron and the database in $dbu"
  }
  dict map {key corners} $outline {
    if {[llength $corners] != 4} {
      error "floorplan: the $key of $table is not four numbers"
    }
    lmap value $corners {expr {$value / double($units)}}
  }
}
