# Finished layout

source flow/common/wire_order.tcl

# Fill, check and write the finished layout, and report it on extracted wires
proc finish_layout {} {
  global build_dir macro_halo

  # Fill the rows with plain fill cells, since the kit's decaps break Metal1 spacing
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement -verbose

  # Check and write the layout
  check_routing final 1
  check_macros $macro_halo
  check_supplies
  check_loads

  # Write each net's paths in order from its driver where the level asks for it
  if {[info exists ::order_wires] && $::order_wires} {
    order_wires
  }
  write_db $build_dir/final.odb
  write_def $build_dir/final.def

  # Report it on extracted wires
  extract_wires $build_dir/final.spef
  report_setup final
  report_wns -min -digits 3
  report_tns -min -digits 3
}
