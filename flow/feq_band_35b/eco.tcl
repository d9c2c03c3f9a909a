# Band partition repairs after placement, 35b derivative

repair_timing -setup -setup_margin 0.1
