# Commands of the team's tools

SYNTHESIS := gatesyn tools/synth.tcl
SPARE_MAP := gatesyn tools/spare_map.tcl
PLACE_ROUTE := laypnr -exit
SIMULATION := tools/simulate.sh
EQUIVALENCE := eqcheck --config
SIMULATION_RANDOM_START := --random-start SEED
SIMULATION_COMPILED := tools/compile.sh
SIMULATION_COMPILED_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+SEED

# Warnings met in reading the constraints that are no fault of them, as one regular expression
# "tied pins": the top ties band 3's upper-neighbour pins low, and the partition's timing model warns of it.
export SDC_KNOWN_WARNINGS := tied pins

# Warnings met in reading extracted wires that are no fault of them, as one regular expression
# "STA-3290": laypnr reports a loop of resistors in a net's extracted wiring and solves it exactly (OpenROAD would cut
# it); the 35b partition's rst_n net holds one 20 ohm loop beside its input's antenna diode, which the flat read meets.
export PARASITICS_KNOWN_WARNINGS := STA-3290
