# Band partition clock tree, 35b derivative

# Find the root clock gates, the pipeline's, the stores' and the report's, as the partition's own gates on the clock pin's net
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set gates [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
  if {[llength [split [$inst getName] .]] != 2} continue
  $inst getName
}]]
if {[llength $gates] != 3} {
  error "clock: expected the pipeline, store and report gates on clk, found $gates"
}

# Put the gates beside the clock pin, one a row, so that the tree behind them carries nearly all of it
set pin_y [[[$block findBTerm clk] getBBox] yMin]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [expr {abs([lindex [$row getOrigin] 1] - $pin_y)}] $row
}]]
foreach gate $gates entry [lrange $rows 0 [expr {[llength $gates] - 1}]] {
  set row [lindex $entry 1]
  lassign [$row getOrigin] x y
  set inst [$block findInst $gate]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + 5 * [$row getSpacing]}] $y
  $inst setPlacementStatus FIRM
}
detailed_placement

# Keep leaves within the kit's fanout limit of 8, and bound the skew that the builder may spend on timing
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
