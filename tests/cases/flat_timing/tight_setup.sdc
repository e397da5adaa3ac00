# fault setup misses: the func mode with 600 ps of setup uncertainty on clk, more than any core path has to spare
source constraints/cluster/func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
