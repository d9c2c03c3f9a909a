# Top level clock trees of the 35b derivative

# Find the spare gate, the clock gate with a tied input
set block [ord::get_db_block]
set spare_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  foreach pin {GATE SCE} {
    foreach member [[[$inst findITerm $pin] getNet] getITerms] {
      if {[[[$member getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set spare_gate $inst
      }
    }
  }
}

# Move the spare gate to the mean place of its flops, which legalization puts on the nearest free row
# Beside the clock pin its branch across both strips took 4.75 ns at the slow corner, and the balanced tree then held
# every register of clk that late. The other gates stay where placement put them, at their clusters.
if {$spare_gate ne ""} {
  set points [lmap iterm [[[$spare_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getLocation
  }]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $spare_gate setLocation $x $y
  detailed_placement
  puts "clock: spare gate [$spare_gate getName] at [$spare_gate getLocation] for [llength $points] flops"
}

# Keep leaves within the kit's fanout limit of 8, and bound the skew that the builder may spend on timing
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 0.2 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
