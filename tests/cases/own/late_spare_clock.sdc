# The clock of spare_57_flop0 arriving 3 ns after the clock's edge, as from a far and late leaf
set_clock_latency 3.0 [get_pins spare_57_flop0/CLK]
