# Top level of the 35b derivative, scan shift mode

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

if {![info exists ::test_pins_free]} {
  # Hold the clock gates open, the reset synchronizers bypassed and the scan flops shifting
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

source flow/kowmung_feq_35b/constraints/common.sdc
