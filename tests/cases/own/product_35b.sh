# Names in the 35b layouts that the bad inputs of the own checks touch

spare_flop=spare_00_flop0
root_gates='u_(pipe|store)_gate\.u_cell'
scan_flop='^u_schedule\.slot\[5\]'
band_chain_flop='^u_schedule\.slot\['
top_chain_flop='^u_ahb_slave\.'
fifo_pointers='^u_report\.(write|read)_pointer'

# Scale the top's wires from the partitions' acc_ack pins by this factor, which takes that share over its budget
resistive_factor=1500

# Without the partition's multicycle path, a tap store's read must miss its capture flop in one cycle
unexcepted_path='flat worst: setup .* from u_band./u_store.u_tap_store[01].u_macro/A_DOUT.* to u_band./u_store.tap_capture'

# Release table of the clock arrivals, with the top's mean clk arrival at fast moved past the corner's 0.05 ns
clock_reference=flow/kowmung_feq_35b/release_3.0.1_clock.txt
clock_shift=0.06
