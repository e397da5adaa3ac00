# The 1.1 GHz grade of the cluster (doc/spec.rst, section 1.1 GHz grade): the core clock at 909 ps in the
# functional and memory test modes, and the rest as release 1.3. Times in ps, loads in fF.
# scan shift keeps its 5 ns clock and the test ports their 2.75 ns, as in release 1.3
set clock_period 5000
set pclk_period 5000
set apb_clock clk
set test_port_delay 2750
set scan_port_delay 2750

# shift mode, as the release's: clk at the test clock mux, the clock gates open, every flop on
# its scan input, the collars on the functional side
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports mbist_mode]

# the cluster's interface, as release 1.3: router ports 400 ps in and out, APB 4 ns, test ports
source constraints/cluster/cluster.sdc

set grade_bound 909

# The release's files bound the reset wires and the clock crossings to one core cycle of 1,000 ps. The grade's
# core cycle is 909 ps, so each bound is given again at it, on the same start and end points: a later
# set_max_delay on the same points takes the place of the earlier one, which the grade's flow checks
# (make grade-bounds) on every mode.
set_max_delay $grade_bound -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_clears
