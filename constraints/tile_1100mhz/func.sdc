# The 1.1 GHz grade of the tile (doc/spec.rst, section 1.1 GHz grade): the core clock at 909 ps, and the rest as
# release 1.3. Times in ps, loads in fF.
set clock_period 909

# functional mode, as the release's: the collars on the functional side, the clock gates to their units and the flops on their data inputs
set_case_analysis 0 [get_ports {mbist_mode test_mode scan_en}]

# the tile's interface, as release 1.3
source constraints/tile/tile.sdc

# The grade splits the cycle at the tile's pins anew: the tile keeps 290 ps and the top 619 ps, since the top's
# paths across a tile edge need about 590 ps at 909 ps and the tile's own about 250. Each port's maximum delay is
# given again on the same ports, in place of tile.sdc's 350 ps split.
set tile_keeps 290
set outside_delay [expr {$clock_period - $tile_keeps}]
foreach ports [list $operand_inputs $result_inputs $bist_inputs $test_inputs [get_ports rst_n]] {
  set_input_delay {*}$outside -max $outside_delay $ports
}
foreach ports [list $operand_outputs $result_outputs $bist_outputs $test_outputs] {
  set_output_delay {*}$outside -max $outside_delay $ports
}
