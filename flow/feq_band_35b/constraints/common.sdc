# Band partition, constraints of both modes, 35b derivative

# Clock margins and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads of the top
if {![info exists ::bare_ports]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tap stores and the flops that capture their reads
set tap_store_clocks [get_pins {u_store.u_tap_store0.u_macro/A_CLK u_store.u_tap_store1.u_macro/A_CLK}]
set tap_captures [get_cells {u_store.tap_capture*}]

# Give tap-store reads two cycles, since the 2048x64's clock-to-output of 9.0 ns at the slow corner leaves no room in one.
# The store reads a tap store only with the next cycle idle and loads these flops on the second edge after the read,
# which an assertion in the store's RTL checks in every bench run. The error store keeps its one-cycle capture.
set_multicycle_path -setup 2 -from $tap_store_clocks -to $tap_captures
# Move the hold check back to the read edge, since the flops never load on the edge between
set_multicycle_path -hold 1 -from $tap_store_clocks -to $tap_captures

# West edge, tone bus from the west station
set tone_inputs [get_ports {tone_valid tone_lead tone_data[*] tone_upper[*]}]
set_input_delay {*}$outside -max 5.0 $tone_inputs
set_input_delay {*}$outside -min 0.0 $tone_inputs

# West edge, test pins, which are static within each mode, after the top's wire from its south edge
set_input_delay {*}$outside -max 2.5 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]

# West edge, scan chains
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# West edge, main reset from the top's synchronizer
set_input_delay 0.0 -clock clk [get_ports rst_n]

# Bound the main reset, which the band synchronizes again on both edges
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop its hold check, since the synchronizer takes either value
set_false_path -hold -from [get_ports rst_n]

# East edge, equalized tones to the east station
set_output_delay {*}$outside -max 5.0 [get_ports {eq_valid eq_first eq_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {eq_valid eq_first eq_data[*]}]

# East edge, access port and report reads from the hub and the packer
set east_inputs [get_ports {acc_req acc_write acc_addr[*] acc_wdata[*] err_arm err_release err_req err_addr[*]}]
set east_outputs [get_ports {acc_ack acc_rdata[*] err_full err_rvalid err_rdata[*]}]
set_input_delay {*}$outside -max 6.0 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 6.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs
