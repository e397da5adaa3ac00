source flow/cluster/session.tcl
cluster_open clock 1 $repair_corners

# global routes, and repair against their wires
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layers share} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
# no overflow is taken into detailed routing: global routing ends in an error while any gcell is over
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
cluster_repair_constant_nets $repair_corners -slew_margin $route_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion_repaired.rpt
global_connect

# detailed routes
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
filler_placement $fill_cells
global_connect

check_stage route [concat \
  [check_legal_placement] \
  [check_constraints_cover] \
  [check_macro_placement $tile_orientations] \
  [check_supply_pins]]

# the database and the DEF are written ahead of extraction, which drops the router's patches
flow_save route

# extracted timing; m8 and m9 get their resistance for the drop analysis
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_report_timing route
flow_report_scenes route
