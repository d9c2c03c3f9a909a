# Floorplan stage

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/release_pins.tcl
source flow/$level/setup.tcl
file mkdir $build_dir/reports

read_kit slow
read_verilog $build_dir/synth.v
link_design $design
read_constraints

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers

check_macros $macro_halo
check_supplies 0
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
