# Routed ECO stage

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/$level/setup.tcl

read_kit {slow fast}
read_db $build_dir/route.odb
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers

# Time the routed layout on extracted wires
extract_wires $build_dir/route.spef
report_setup extracted
report_wns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Mend what the extracted wires show, then place the new cells and route the nets they touch
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $routed_hold_margin
if {[llength [info procs repair_budgets]]} {
  repair_budgets extracted
}
if {[llength [info procs recover_power]]} {
  recover_power
}
detailed_placement
global_route -end_incremental
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/eco_route_drc.rpt

# Repair the new routes to the antenna margin of the route stage, then route the repair
repair_antennas sg13g2_antennanp -ratio_margin 15
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/eco_route_drc.rpt

check_placement -verbose
check_routing eco
check_macros $macro_halo
check_supplies
check_loads
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# Report the mended layout, after writing it, since extraction drops the router's patches
extract_wires $build_dir/eco.spef
report_setup eco
report_wns -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
