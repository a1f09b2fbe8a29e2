source constraints/frc_slice.sdc

# 400 ps of setup uncertainty leaves too little of the period for the longer paths, so flat timing must fail setup
set_clock_uncertainty -setup 400 [get_clocks clk]
