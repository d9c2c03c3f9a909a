# Mapping of new logic onto the spare cells with gatesyn

read_liberty $::env(MAP_LIB)

# Bar every cell but the masters of the spare gates
set_dont_use [get_lib_cells *]
unset_dont_use $::env(MAP_CELLS)

read_rtl -top $::env(MAP_TOP) $::env(MAP_RTL)
synthesize -goal area -effort high
report_cell_usage
write_netlist $::env(MAP_NETLIST)
