# a written file that still sources a file of this machine
current_design tct_tile
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000.0000 [get_ports {clk}]
