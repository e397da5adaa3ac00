# fault clk is defined on: the core clock put on the reset port rst_n, which reaches no clock pin
create_clock -name clk -period 1000 [get_ports rst_n]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
