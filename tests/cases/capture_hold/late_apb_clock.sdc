# fault crossing hold misses: the apb slave's registers clocked 1.5 ns late, so the core's data reaches them
# before their own edge
set_clock_latency 1500 [get_pins {u_apb_slave.*/CLK}]
