# Final stage: fill and the finished layout

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/finish.tcl
source flow/$level/setup.tcl

read_kit {slow fast}
read_db $build_dir/eco.odb
set clock_tree_built 1
read_constraints

finish_layout
