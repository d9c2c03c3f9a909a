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
