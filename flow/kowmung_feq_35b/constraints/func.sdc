# Top level of the 35b derivative, functional mode

create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

if {![info exists ::test_pins_free]} {
  # Hold scan off and the reset synchronizers in use in the functional mode
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

source flow/kowmung_feq_35b/constraints/common.sdc
