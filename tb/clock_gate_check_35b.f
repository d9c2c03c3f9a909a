// Clock gate checks around the 35b testbench
-f tb/kowmung_feq_35b_tb.f
tb/clock_gate_check_35b.sv
