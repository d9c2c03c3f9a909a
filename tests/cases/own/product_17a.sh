# Names in the 17a layouts that the bad inputs of the own checks touch

spare_flop=spare_57_flop0
root_gates='u_(pipe|store)_gate\.u_cell'
scan_flop='^u_schedule\.slot\[5\]'
band_chain_flop='^u_schedule\.slot\['
top_chain_flop='^u_ahb_slave\.'
fifo_pointers='^u_report\.(write|read)_pointer'

# Scale the top's wires from the partitions' acc_ack pins by this factor, which takes that share over its budget
resistive_factor=1000

# The partition has no exception of its own, so no flat run can leave one out
unexcepted_path=
