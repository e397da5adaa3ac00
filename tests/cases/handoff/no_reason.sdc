# functional mode with one more exception, which has no reason above it
source constraints/tile/func.sdc

set_false_path -from [get_ports rst_n]
