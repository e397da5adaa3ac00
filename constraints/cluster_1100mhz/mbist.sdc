# The 1.1 GHz grade of the cluster (doc/spec.rst, section 1.1 GHz grade): the core clock at 909 ps in the
# functional and memory test modes, and the rest as release 1.3. Times in ps, loads in fF.
set clock_period 909
set pclk_period 10000
set apb_clock pclk
set test_port_delay 400

# scan_en is held low here: the scan ports keep a small delay, as in release 1.3
set scan_port_delay 100

# memory test mode, as the release's: every collar on the bist side, at speed
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# the cluster's interface, as release 1.3: router ports 400 ps in and out, APB 4 ns, test ports
source constraints/cluster/cluster.sdc
source constraints/cluster/crossings.sdc

set grade_bound 909

# The release's files bound the reset wires and the clock crossings to one core cycle of 1,000 ps. The grade's
# core cycle is 909 ps, so each bound is given again at it, on the same start and end points: a later
# set_max_delay on the same points takes the place of the earlier one, which the grade's flow checks
# (make grade-bounds) on every mode.
set_max_delay $grade_bound -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $reset_clears
set_max_delay $grade_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $grade_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
