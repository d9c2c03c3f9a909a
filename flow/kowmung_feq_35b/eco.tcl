# Top level repairs after placement of the 35b derivative

# Let repair spend area freely, since the strips are mostly empty and the long runs to the partitions need strong buffers
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 0.1

# Move the revision tie cells side by side onto the row of the read multiplexer that they feed, at the middle of its
# gates, and fix them there, so that a later change of the metal alone flips a bit with a short wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ties [lmap name $revision_ties {$block findInst $name}]
set loads {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
}
if {[llength $ties]} {
  if {![llength $loads]} {
    error "place: the revision tie cells drive nothing"
  }
  set xs [lmap inst $loads {lindex [$inst getLocation] 0}]
  set ys [lmap inst $loads {lindex [$inst getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error [format "place: no row under the read multiplexer at (%.2f, %.2f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + ($x - $origin) / $site_width * $site_width}]
  foreach inst $ties {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts [format "place: %d revision tie cells fixed side by side at (%.2f, %.2f) um, beside %d gates of the read multiplexer" \
    [llength $ties] [expr {[lindex [[lindex $ties 0] getLocation] 0] / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] \
    [llength [lsort -unique $loads]]]
}
