# The clock of the spare flop named in CHAIN_FLOPS arriving 3 ns after the clock's edge, as from a far and late leaf
set_clock_latency 3.0 [get_pins $::env(CHAIN_FLOPS)/CLK]
