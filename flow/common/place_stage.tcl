# Placement stage

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/$level/setup.tcl

read_kit slow
read_db $build_dir/global.odb
read_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Repair slew, load and fanout, scan_en's tree among them
repair_design
source flow/$level/eco.tcl

# Put spare islands over the placed logic, and repair the scan enable nets that their flops joined
spare_islands [spare_sites $build_dir $spare_radius $spare_bin $spare_whole_area] $spare_mix $spare_tie_fanout
repair_design
detailed_placement
check_placement -verbose

check_constraints
check_macros $macro_halo
check_supplies
check_loads
estimate_parasitics -placement
report_setup place
write_db $build_dir/place.odb
write_def $build_dir/place.def
