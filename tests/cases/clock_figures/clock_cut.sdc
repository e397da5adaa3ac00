# fault clk reaches no register: the func constraints with every cell on the clk port's net disabled, as if the
# net were cut at the port
source constraints/cluster/func.sdc
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports clk]] \
  -filter "direction == input"]]
