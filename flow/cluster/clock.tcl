source flow/cluster/session.tcl
cluster_open place 0 $repair_corners

# clock tree from the notch corner; a tile's clock pin counts with the insertion delay of its timing view, so
# the view must come from a tile with its own tree for the registers on both sides of a tile edge to line up
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance

# the port budgets count from the mean arrival of the built tree from here on
set ::clock_tree_built 1
cluster_read_modes $repair_corners
estimate_parasitics -placement

# repair against the propagated clocks, in every mode at both corners
repair_design
cluster_repair_constant_nets $repair_corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement
flow_report_timing clock
flow_report_scenes clock

# skew among the top's registers, and across the tile edges with the tiles' own trees
report_clock_skew -digits 1 > $build_dir/clock.skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $build_dir/clock.skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $build_dir/clock.skew.rpt

check_stage clock [concat \
  [check_legal_placement] \
  [check_constraints_cover] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]
flow_save clock
