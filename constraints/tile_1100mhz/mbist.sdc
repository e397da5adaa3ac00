# The 1.1 GHz grade of the tile (doc/spec.rst, section 1.1 GHz grade): the core clock at 909 ps, and the rest as
# release 1.3. Times in ps, loads in fF.
set clock_period 909

# memory test mode, as constraints/tile/mbist.sdc: every collar on the bist side, at speed
set_case_analysis 1 [get_ports mbist_mode]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# the tile's interface, whose port budgets count from the clock period: the tile keeps 350 ps of each cycle and
# the top the other 559 (the specification derives the split)
source constraints/tile/tile.sdc
