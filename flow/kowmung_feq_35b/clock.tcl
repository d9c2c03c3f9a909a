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

# Take the spare gate and its flops off the clock while the functional trees are built, so that these are not balanced
# to the spare branch across the whole die, which only test_mode opens. Balanced with it, from the gate beside the pin
# or from the flops' mean place, the top's registers took clk about 1 ns later at the slow corner. The gate stays
# beside the clock pin, where the spare step put it, so that its input adds no wire to the pin's net.
set clock_net [[$block findBTerm clk] getNet]
set spare_flops {}
if {$spare_gate ne ""} {
  set spare_net [[$spare_gate findITerm GCLK] getNet]
  foreach iterm [$spare_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend spare_flops [$iterm getInst]
    $iterm disconnect
  }
  $spare_gate setDoNotTouch 0
  [$spare_gate findITerm CLK] disconnect
}

# Keep leaves within the kit's fanout limit of 8, and bound the skew that the builder may spend on timing
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 80 -max_skew 0.2 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# Build the spare branch's tree on its own, from the clock pin's net
if {$spare_gate ne ""} {
  [$spare_gate findITerm CLK] connect $clock_net
  $spare_gate setDoNotTouch 1
  foreach flop $spare_flops {
    [$flop findITerm CLK] connect $spare_net
  }
  clock_tree_synthesis -clk_nets [list [$spare_net getName]] -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
  puts "clock: spare branch built for [llength $spare_flops] flops"
}
