# Band partition, functional mode, 35b derivative

create_clock -name clk -period 10.0 [get_ports clk]

if {![info exists ::test_pins_free]} {
  # Hold scan off in the functional mode
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

source flow/feq_band_35b/constraints/common.sdc
