# Activity options of the simulator

# Write the activity of every net below SCOPE from tick TICKS on to FILE, on COUNT threads of the simulator
SIMULATION_ACTIVITY := --threads COUNT --activity FILE --activity-scope SCOPE --activity-from TICKS
