# netlist with supply connections, for LVS at the die; run in the router with FLOW_BLOCK, FLOW_BUILD, FLOW_THREADS,
# HANDOFF_DB (the final database) and HANDOFF_NETLIST
set block_name $::env(FLOW_BLOCK)
source flow/lib/common.tcl
source flow/$block_name/setup.tcl

read_db $::env(HANDOFF_DB)
set netlist $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $netlist.tmp
file rename -force $netlist.tmp $netlist
