# Routing stage

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/$level/setup.tcl

read_kit {slow fast}
read_db $build_dir/clock.odb
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers

# Route globally after the level's own settings
source flow/$level/route.tcl
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_setup global_route
report_wns -min -digits 3

# Repair on the global routes, then route the moved cells again
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
if {[llength [info procs repair_budgets]]} {
  repair_budgets global_routing
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_setup repaired
report_wns -min -digits 3

# Protect long nets with diodes before the detailed route
# Repair to 85% of the limit, five points inside the 90% that the flat check across the partition edges holds, since the
# router and that check join the pieces of a net a little differently.
set antenna_margin 15
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail on the signal layers and Metal1
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt

# Repair the detailed routes to the margin, then route the repair
# The detailed route's own cure takes a ratio just under the limit, where a later change of the metal alone can tip it over.
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/route_drc.rpt
check_routing route

check_macros $macro_halo
check_supplies
check_loads
write_db $build_dir/route.odb
write_def $build_dir/route.def
