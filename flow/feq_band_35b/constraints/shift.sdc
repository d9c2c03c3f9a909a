# Band partition, scan shift mode, 35b derivative

create_clock -name clk -period 40.0 [get_ports clk]

if {![info exists ::test_pins_free]} {
  # Hold the clock gates open and the scan flops shifting
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

source flow/feq_band_35b/constraints/common.sdc
