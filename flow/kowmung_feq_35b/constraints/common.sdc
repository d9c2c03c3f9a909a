# Top level of the 35b derivative, constraints of both modes

# Clock margins and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
if {![info exists ::bare_ports]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Tone bus from the FFT engine
set_input_delay {*}$outside -max 4.5 [get_ports {tone_valid tone_lead tone_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tone_valid tone_lead tone_data[*]}]

# Equalized tones
set_output_delay {*}$outside -max 5.0 [get_ports {eq_valid eq_first eq_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {eq_valid eq_first eq_data[*]}]

# Error stream to the framer
set_input_delay {*}$outside -max 4.0 [get_ports err_ready]
set_input_delay {*}$outside -min 0.0 [get_ports err_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {err_valid err_last err_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {err_valid err_last err_data[*]}]

# AHB-Lite slave, and its reset released on an hclk edge
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 9.0 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {hrdata[*] hreadyout hresp}]

# Test pins, which settle before the first clock of each mode
set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]

# Scan chains of each clock
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 5.0 $clk_scan_inputs
set_input_delay {*}$outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside -max 5.0 $clk_scan_outputs
set_output_delay {*}$outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$ahb_outside -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_outside -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[8]}]

# Main reset
set_input_delay 0.0 -clock clk [get_ports rst_n]

# Bound the main reset, which asserts asynchronously and is released through the clk synchronizer
# No hclk register is cleared by it: the AHB slave's synchronizers of the main domain have no reset.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Drop its hold check, since the synchronizers take either value
set_false_path -hold -from [get_ports rst_n]

# Bound the crossings into clk: the request passes a two-stage synchronizer, and the address, data and direction holding registers are sampled once, on the synchronized request edge, so they have settled within the bound
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop the hold checks of the crossings into clk, since the synchronizer takes either value and the holding registers are sampled only once settled
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the crossings into hclk: the acknowledge and the released-reset flag pass two-stage synchronizers, and the read data is held until the synchronized acknowledge samples it
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Drop the hold checks of the crossings into hclk, since the synchronizers take either value and the read data is held until the synchronized acknowledge samples it
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
